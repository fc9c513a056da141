Setup slack by bank
===================

Worst setup slack into and out of each bank of run r3 (commit ff15846), from ``13_final.odb``, reported on 2026-12-25 01:40 at the slow corner in func mode, with parasitics extracted (final.spef). This file is written by ``make bank-slack`` (``flow/bank_slack.tcl``).

=============  =========  =====================================================  ===========  =====================================================
Bank           Into (ps)  Start of the worst path in                             Out of (ps)  End of the worst path out
=============  =========  =====================================================  ===========  =====================================================
buffer bank 0  149.5      ``u_buffer.g_group[2].write_data_q2[57]$_DFF_P_/QN``   265.2        ``u_buffer.g_group[3].egress_data_q4[123]$_DFF_P_/D``
buffer bank 1  168.1      ``u_buffer.g_group[2].write_data_q2[57]$_DFF_P_/QN``   255.7        ``u_buffer.g_group[2].lane_data_q4[96]$_DFF_P_/D``
buffer bank 2  122.4      ``u_buffer.g_group[2].write_data_q2[80]$_DFF_P_/QN``   192.1        ``u_buffer.g_group[2].lane_data_q4[11]$_DFF_P_/D``
buffer bank 3  101.0      ``u_buffer.g_group[2].write_data_q2[80]$_DFF_P_/QN``   215.5        ``u_buffer.g_group[2].lane_data_q4[11]$_DFF_P_/D``
table bank 0   280.9      ``u_table.g_bank[0].macro_address_q[1]$_DFFE_PP_/QN``  334.5        ``u_table.g_bank[0].bucket_q[124]$_DFFE_PP_/D``
table bank 1   315.6      ``u_table.g_bank[1].macro_address_q[1]$_DFFE_PP_/QN``  317.5        ``u_table.g_bank[1].bucket_q[252]$_DFFE_PP_/D``
table bank 2   340.2      ``u_table.g_bank[2].bucket_q[182]$_DFFE_PP_/QN``       328.2        ``u_table.g_bank[2].bucket_q[124]$_DFFE_PP_/D``
table bank 3   303.1      ``u_table.g_bank[3].bucket_q[62]$_DFFE_PP_/QN``        330.4        ``u_table.g_bank[3].bucket_q[60]$_DFFE_PP_/D``
table bank 4   313.7      ``u_table.g_bank[4].macro_address_q[2]$_DFFE_PP_/QN``  326.0        ``u_table.g_bank[4].bucket_q[60]$_DFFE_PP_/D``
table bank 5   334.7      ``u_table.g_bank[5].bucket_q[72]$_DFFE_PP_/QN``        334.2        ``u_table.g_bank[5].bucket_q[188]$_DFFE_PP_/D``
table bank 6   200.4      ``u_table.g_bank[6].macro_address_q[6]$_DFFE_PP_/QN``  321.1        ``u_table.g_bank[6].bucket_q[188]$_DFFE_PP_/D``
table bank 7   193.2      ``u_table.g_bank[7].macro_address_q[2]$_DFFE_PP_/QN``  313.6        ``u_table.g_bank[7].bucket_q[191]$_DFFE_PP_/D``
commit queue   220.2      ``u_order.close1_sequence_q[0]$_DFFE_PP_/QN``          407.1        ``u_order.descriptor_q[50]$_DFF_P_/D``
=============  =========  =====================================================  ===========  =====================================================

Setup slack by macro
--------------------

=================================  ================  =================  ==========================================================
Macro                              Into inputs (ps)  From outputs (ps)  Other end of the worse path
=================================  ================  =================  ==========================================================
``u_buffer.g_bank[0].g_slice[0]``  272.6             306.7              ``from u_buffer.g_group[0].write_data_q2[108]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[1]``  289.3             283.3              ``to u_buffer.g_group[1].egress_data_q4[80]$_DFF_P_/D``
``u_buffer.g_bank[0].g_slice[2]``  149.5             276.8              ``from u_buffer.g_group[2].write_data_q2[57]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[3]``  266.7             265.2              ``to u_buffer.g_group[3].egress_data_q4[123]$_DFF_P_/D``
``u_buffer.g_bank[1].g_slice[0]``  272.4             308.9              ``from u_buffer.g_group[0].write_data_q2[108]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[1]``  306.6             281.0              ``to u_buffer.g_group[1].egress_data_q4[80]$_DFF_P_/D``
``u_buffer.g_bank[1].g_slice[2]``  168.1             255.7              ``from u_buffer.g_group[2].write_data_q2[57]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[3]``  219.0             265.3              ``from u_buffer.g_group[3].write_data_q2[91]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[0]``  291.9             299.2              ``from u_buffer.g_group[0].write_data_q2[10]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[1]``  248.0             283.4              ``from u_buffer.g_group[1].write_data_q2[49]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[2]``  122.4             192.1              ``from u_buffer.g_group[2].write_data_q2[80]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[3]``  187.6             251.0              ``from u_buffer.g_group[3].write_data_q2[75]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[0]``  282.0             298.3              ``from u_buffer.g_group[0].write_data_q2[49]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[1]``  249.2             279.0              ``from u_buffer.g_group[1].write_data_q2[49]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[2]``  101.0             215.5              ``from u_buffer.g_group[2].write_data_q2[80]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[3]``  189.4             233.8              ``from u_buffer.g_group[3].write_data_q2[71]$_DFF_P_/QN``
``u_order.g_half[0]``              220.2             407.1              ``from u_order.close1_sequence_q[0]$_DFFE_PP_/QN``
``u_order.g_half[1]``              257.6             408.6              ``from u_order.rf1_write_q$_DFF_P_/QN``
``u_table.g_bank[0].g_half[0]``    292.7             334.5              ``from u_table.g_bank[0].bucket_q[99]$_DFFE_PP_/QN``
``u_table.g_bank[0].g_half[1]``    280.9             336.0              ``from u_table.g_bank[0].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[0]``    315.6             328.7              ``from u_table.g_bank[1].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[1]``    326.7             317.5              ``to u_table.g_bank[1].bucket_q[252]$_DFFE_PP_/D``
``u_table.g_bank[2].g_half[0]``    343.4             328.2              ``to u_table.g_bank[2].bucket_q[124]$_DFFE_PP_/D``
``u_table.g_bank[2].g_half[1]``    340.2             332.2              ``to u_table.g_bank[2].bucket_q[252]$_DFFE_PP_/D``
``u_table.g_bank[3].g_half[0]``    303.1             330.4              ``from u_table.g_bank[3].bucket_q[62]$_DFFE_PP_/QN``
``u_table.g_bank[3].g_half[1]``    341.2             339.4              ``to u_table.g_bank[3].bucket_q[188]$_DFFE_PP_/D``
``u_table.g_bank[4].g_half[0]``    332.0             326.0              ``to u_table.g_bank[4].bucket_q[60]$_DFFE_PP_/D``
``u_table.g_bank[4].g_half[1]``    313.7             335.2              ``from u_table.g_bank[4].macro_address_q[2]$_DFFE_PP_/QN``
``u_table.g_bank[5].g_half[0]``    334.7             335.8              ``from u_table.g_bank[5].bucket_q[72]$_DFFE_PP_/QN``
``u_table.g_bank[5].g_half[1]``    336.7             334.2              ``to u_table.g_bank[5].bucket_q[188]$_DFFE_PP_/D``
``u_table.g_bank[6].g_half[0]``    200.4             330.9              ``from u_table.g_bank[6].macro_address_q[6]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[1]``    221.4             321.1              ``from u_table.g_bank[6].macro_address_q[6]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[0]``    193.2             316.7              ``from u_table.g_bank[7].macro_address_q[2]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[1]``    222.9             313.6              ``from u_table.g_bank[7].macro_address_q[2]$_DFFE_PP_/QN``
=================================  ================  =================  ==========================================================
