Setup slack by bank
===================

Worst setup slack into and out of each bank of run r5 (commit ecf866a), from ``13_final.odb``, reported on 2026-12-25 08:19 at the slow corner in func mode, with parasitics extracted (final.spef). This file is written by ``make bank-slack`` (``flow/bank_slack.tcl``).

=============  =========  =====================================================  ===========  ==================================================
Bank           Into (ps)  Start of the worst path in                             Out of (ps)  End of the worst path out
=============  =========  =====================================================  ===========  ==================================================
buffer bank 0  163.8      ``u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``   236.9        ``u_buffer.g_group[2].lane_data_q4[96]$_DFF_P_/D``
buffer bank 1  157.9      ``u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``   245.5        ``u_buffer.g_group[2].lane_data_q4[75]$_DFF_P_/D``
buffer bank 2  116.4      ``u_buffer.g_group[2].write_data_q2[17]$_DFF_P_/QN``   236.8        ``u_buffer.g_group[2].lane_data_q4[96]$_DFF_P_/D``
buffer bank 3  118.7      ``u_buffer.g_group[2].write_data_q2[17]$_DFF_P_/QN``   228.5        ``u_buffer.g_group[2].lane_data_q4[96]$_DFF_P_/D``
table bank 0   252.8      ``u_table.g_bank[0].bucket_q[99]$_DFFE_PP_/QN``        342.6        ``u_table.g_bank[0].bucket_q[124]$_DFFE_PP_/D``
table bank 1   327.2      ``u_table.g_bank[1].macro_address_q[3]$_DFFE_PP_/QN``  327.9        ``u_table.g_bank[1].bucket_q[191]$_DFFE_PP_/D``
table bank 2   342.0      ``u_table.g_bank[2].bucket_q[52]$_DFFE_PP_/QN``        322.5        ``u_table.g_bank[2].bucket_q[124]$_DFFE_PP_/D``
table bank 3   340.2      ``u_table.g_bank[3].bucket_q[62]$_DFFE_PP_/QN``        322.8        ``u_table.g_bank[3].bucket_q[60]$_DFFE_PP_/D``
table bank 4   315.9      ``u_table.g_bank[4].macro_address_q[6]$_DFFE_PP_/QN``  327.6        ``u_table.g_bank[4].bucket_q[252]$_DFFE_PP_/D``
table bank 5   325.1      ``u_table.g_bank[5].bucket_q[72]$_DFFE_PP_/QN``        339.8        ``u_table.g_bank[5].bucket_q[188]$_DFFE_PP_/D``
table bank 6   200.5      ``u_table.g_bank[6].macro_address_q[1]$_DFFE_PP_/QN``  314.0        ``u_table.g_bank[6].bucket_q[124]$_DFFE_PP_/D``
table bank 7   190.6      ``u_table.g_bank[7].macro_address_q[6]$_DFFE_PP_/QN``  313.8        ``u_table.g_bank[7].bucket_q[252]$_DFFE_PP_/D``
commit queue   226.2      ``u_order.close1_mask_q[7]$_DFFE_PP_/QN``              391.9        ``u_order.descriptor_q[68]$_DFF_P_/D``
=============  =========  =====================================================  ===========  ==================================================

Setup slack by macro
--------------------

=================================  ================  =================  ================================================================
Macro                              Into inputs (ps)  From outputs (ps)  Other end of the worse path
=================================  ================  =================  ================================================================
``u_buffer.g_bank[0].g_slice[0]``  255.6             296.6              ``from u_buffer.g_group[0].write_data_q2[103]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[1]``  283.3             277.4              ``to u_buffer.g_group[1].egress_data_q4[120]$_DFF_P_/D``
``u_buffer.g_bank[0].g_slice[2]``  163.8             236.9              ``from u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[3]``  269.0             281.8              ``from u_buffer.g_group[3].write_data_q2[88]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[0]``  251.7             303.1              ``from u_buffer.g_group[0].write_data_q2[103]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[1]``  254.4             272.3              ``from u_buffer.g_bank[1].g_slice[1].macro_row[3]$_DFFE_PP_/QN``
``u_buffer.g_bank[1].g_slice[2]``  157.9             245.5              ``from u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[3]``  241.0             283.4              ``from u_buffer.g_group[3].write_data_q2[71]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[0]``  293.9             289.5              ``to u_buffer.g_group[0].lane_data_q4[81]$_DFF_P_/D``
``u_buffer.g_bank[2].g_slice[1]``  235.8             285.1              ``from u_buffer.g_group[1].write_data_q2[15]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[2]``  116.4             236.8              ``from u_buffer.g_group[2].write_data_q2[17]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[3]``  198.6             263.8              ``from u_buffer.g_group[3].write_data_q2[71]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[0]``  285.0             280.6              ``to u_buffer.g_group[0].lane_data_q4[81]$_DFF_P_/D``
``u_buffer.g_bank[3].g_slice[1]``  233.2             283.2              ``from u_buffer.g_group[1].write_data_q2[15]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[2]``  118.7             228.5              ``from u_buffer.g_group[2].write_data_q2[17]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[3]``  200.0             252.4              ``from u_buffer.g_group[3].write_data_q2[71]$_DFF_P_/QN``
``u_order.g_half[0]``              226.2             393.8              ``from u_order.close1_mask_q[7]$_DFFE_PP_/QN``
``u_order.g_half[1]``              279.7             391.9              ``from u_order.rf1_write_q$_DFF_P_/QN``
``u_table.g_bank[0].g_half[0]``    252.8             342.6              ``from u_table.g_bank[0].bucket_q[99]$_DFFE_PP_/QN``
``u_table.g_bank[0].g_half[1]``    266.6             342.9              ``from u_table.g_bank[0].bucket_q[227]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[0]``    327.2             330.0              ``from u_table.g_bank[1].macro_address_q[3]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[1]``    331.4             327.9              ``to u_table.g_bank[1].bucket_q[191]$_DFFE_PP_/D``
``u_table.g_bank[2].g_half[0]``    342.0             322.5              ``to u_table.g_bank[2].bucket_q[124]$_DFFE_PP_/D``
``u_table.g_bank[2].g_half[1]``    342.3             332.9              ``to u_table.g_bank[2].bucket_q[252]$_DFFE_PP_/D``
``u_table.g_bank[3].g_half[0]``    340.2             322.8              ``to u_table.g_bank[3].bucket_q[60]$_DFFE_PP_/D``
``u_table.g_bank[3].g_half[1]``    344.1             330.9              ``to u_table.g_bank[3].bucket_q[252]$_DFFE_PP_/D``
``u_table.g_bank[4].g_half[0]``    315.9             332.3              ``from u_table.g_bank[4].macro_address_q[6]$_DFFE_PP_/QN``
``u_table.g_bank[4].g_half[1]``    322.5             327.6              ``from u_table.g_bank[4].macro_address_q[6]$_DFFE_PP_/QN``
``u_table.g_bank[5].g_half[0]``    325.1             341.5              ``from u_table.g_bank[5].bucket_q[72]$_DFFE_PP_/QN``
``u_table.g_bank[5].g_half[1]``    331.9             339.8              ``from u_table.g_bank[5].bucket_q[223]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[0]``    255.3             314.0              ``from u_table.g_bank[6].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[1]``    200.5             322.4              ``from u_table.g_bank[6].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[0]``    217.6             325.9              ``from u_table.g_bank[7].macro_address_q[6]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[1]``    190.6             313.8              ``from u_table.g_bank[7].macro_address_q[6]$_DFFE_PP_/QN``
=================================  ================  =================  ================================================================
