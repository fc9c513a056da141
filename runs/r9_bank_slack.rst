Setup slack by bank
===================

Worst setup slack into and out of each bank of run r9 (commit ff9c0de), from ``13_final.odb``, reported on 2026-12-26 08:51 at the slow corner in func mode, with parasitics extracted (final.spef). This file is written by ``make bank-slack`` (``flow/bank_slack.tcl``).

=============  =========  =====================================================  ===========  ====================================================
Bank           Into (ps)  Start of the worst path in                             Out of (ps)  End of the worst path out
=============  =========  =====================================================  ===========  ====================================================
buffer bank 0  139.5      ``u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``   252.3        ``u_buffer.g_group[2].egress_data_q4[98]$_DFF_P_/D``
buffer bank 1  138.7      ``u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``   252.9        ``u_buffer.g_group[2].egress_data_q4[98]$_DFF_P_/D``
buffer bank 2  108.2      ``u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``   203.6        ``u_buffer.g_group[2].lane_data_q4[11]$_DFF_P_/D``
buffer bank 3  99.3       ``u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``   213.6        ``u_buffer.g_group[2].lane_data_q4[11]$_DFF_P_/D``
table bank 0   244.1      ``u_table.g_bank[0].bucket_q[99]$_DFFE_PP_/QN``        322.6        ``u_table.g_bank[0].bucket_q[124]$_DFFE_PP_/D``
table bank 1   304.0      ``u_table.g_bank[1].macro_address_q[0]$_DFFE_PP_/QN``  330.6        ``u_table.g_bank[1].bucket_q[124]$_DFFE_PP_/D``
table bank 2   319.2      ``u_table.g_bank[2].bucket_q[211]$_DFFE_PP_/QN``       324.2        ``u_table.g_bank[2].bucket_q[252]$_DFFE_PP_/D``
table bank 3   317.6      ``u_table.g_bank[3].bucket_q[62]$_DFFE_PP_/QN``        337.5        ``u_table.g_bank[3].bucket_q[60]$_DFFE_PP_/D``
table bank 4   321.9      ``u_table.g_bank[4].macro_address_q[7]$_DFFE_PP_/QN``  329.2        ``u_table.g_bank[4].bucket_q[252]$_DFFE_PP_/D``
table bank 5   315.4      ``u_table.g_bank[5].macro_address_q[2]$_DFFE_PP_/QN``  335.0        ``u_table.g_bank[5].bucket_q[60]$_DFFE_PP_/D``
table bank 6   164.7      ``u_table.g_bank[6].macro_address_q[1]$_DFFE_PP_/QN``  326.6        ``u_table.g_bank[6].bucket_q[255]$_DFFE_PP_/D``
table bank 7   131.4      ``u_table.g_bank[7].macro_address_q[6]$_DFFE_PP_/QN``  329.7        ``u_table.g_bank[7].bucket_q[60]$_DFFE_PP_/D``
commit queue   224.9      ``u_order.close1_sequence_q[0]$_DFFE_PP_/QN``          402.7        ``u_order.descriptor_q[79]$_DFF_P_/D``
=============  =========  =====================================================  ===========  ====================================================

Setup slack by macro
--------------------

=================================  ================  =================  ==========================================================
Macro                              Into inputs (ps)  From outputs (ps)  Other end of the worse path
=================================  ================  =================  ==========================================================
``u_buffer.g_bank[0].g_slice[0]``  220.4             301.8              ``from u_buffer.g_group[0].write_data_q2[103]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[1]``  295.4             303.4              ``from u_buffer.g_group[1].write_data_q2[3]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[2]``  139.5             252.3              ``from u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[3]``  271.2             283.8              ``from u_buffer.g_group[3].write_data_q2[33]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[0]``  221.6             304.2              ``from u_buffer.g_group[0].write_data_q2[103]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[1]``  256.4             298.8              ``from u_buffer.g_group[1].write_data_q2[29]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[2]``  138.7             252.9              ``from u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[3]``  250.0             274.3              ``from u_buffer.g_group[3].write_data_q2[91]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[0]``  255.2             294.1              ``from u_buffer.g_group[0].write_data_q2[99]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[1]``  230.9             271.9              ``from u_buffer.g_group[1].write_data_q2[103]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[2]``  108.2             203.6              ``from u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[3]``  186.7             278.3              ``from u_buffer.g_group[3].write_data_q2[91]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[0]``  257.6             285.5              ``from u_buffer.g_group[0].write_data_q2[99]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[1]``  227.7             269.5              ``from u_buffer.g_group[1].write_data_q2[103]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[2]``  99.3              213.6              ``from u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[3]``  188.0             267.4              ``from u_buffer.g_group[3].write_data_q2[91]$_DFF_P_/QN``
``u_order.g_half[0]``              224.9             406.1              ``from u_order.close1_sequence_q[0]$_DFFE_PP_/QN``
``u_order.g_half[1]``              283.5             402.7              ``from u_order.rf1_write_q$_DFF_P_/QN``
``u_table.g_bank[0].g_half[0]``    244.1             322.6              ``from u_table.g_bank[0].bucket_q[99]$_DFFE_PP_/QN``
``u_table.g_bank[0].g_half[1]``    250.0             323.8              ``from u_table.g_bank[0].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[0]``    316.4             330.6              ``from u_table.g_bank[1].macro_address_q[3]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[1]``    304.0             340.9              ``from u_table.g_bank[1].macro_address_q[0]$_DFFE_PP_/QN``
``u_table.g_bank[2].g_half[0]``    324.7             349.8              ``from u_table.g_bank[2].bucket_q[3]$_DFFE_PP_/QN``
``u_table.g_bank[2].g_half[1]``    319.2             324.2              ``from u_table.g_bank[2].bucket_q[211]$_DFFE_PP_/QN``
``u_table.g_bank[3].g_half[0]``    317.6             337.5              ``from u_table.g_bank[3].bucket_q[62]$_DFFE_PP_/QN``
``u_table.g_bank[3].g_half[1]``    333.9             350.9              ``from u_table.g_bank[3].bucket_q[226]$_DFFE_PP_/QN``
``u_table.g_bank[4].g_half[0]``    321.9             334.7              ``from u_table.g_bank[4].macro_address_q[7]$_DFFE_PP_/QN``
``u_table.g_bank[4].g_half[1]``    329.7             329.2              ``to u_table.g_bank[4].bucket_q[252]$_DFFE_PP_/D``
``u_table.g_bank[5].g_half[0]``    315.4             335.0              ``from u_table.g_bank[5].macro_address_q[2]$_DFFE_PP_/QN``
``u_table.g_bank[5].g_half[1]``    320.1             345.7              ``from u_table.g_bank[5].bucket_q[223]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[0]``    214.4             337.3              ``from u_table.g_bank[6].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[1]``    164.7             326.6              ``from u_table.g_bank[6].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[0]``    172.5             329.7              ``from u_table.g_bank[7].macro_address_q[6]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[1]``    131.4             329.8              ``from u_table.g_bank[7].macro_address_q[6]$_DFFE_PP_/QN``
=================================  ================  =================  ==========================================================
