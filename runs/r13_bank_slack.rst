Setup slack by bank
===================

Worst setup slack into and out of each bank of run r13 (commit a94e05d), from ``13_final.odb``, reported on 2026-12-27 17:31 at the slow corner in func mode, with parasitics extracted (final.spef). This file is written by ``make bank-slack`` (``flow/bank_slack.tcl``).

=============  =========  =====================================================  ===========  ====================================================
Bank           Into (ps)  Start of the worst path in                             Out of (ps)  End of the worst path out
=============  =========  =====================================================  ===========  ====================================================
buffer bank 0  141.5      ``u_buffer.g_group[2].write_data_q2[98]$_DFF_P_/QN``   269.0        ``u_buffer.g_group[1].egress_data_q4[79]$_DFF_P_/D``
buffer bank 1  161.6      ``u_buffer.g_group[2].write_data_q2[98]$_DFF_P_/QN``   243.9        ``u_buffer.g_group[2].egress_data_q4[94]$_DFF_P_/D``
buffer bank 2  85.3       ``u_buffer.g_group[2].write_data_q2[74]$_DFF_P_/QN``   255.0        ``u_buffer.g_group[2].lane_data_q4[47]$_DFF_P_/D``
buffer bank 3  87.7       ``u_buffer.g_group[2].write_data_q2[74]$_DFF_P_/QN``   250.7        ``u_buffer.g_group[2].lane_data_q4[47]$_DFF_P_/D``
table bank 0   242.6      ``u_table.g_bank[0].bucket_q[114]$_DFFE_PP_/QN``       327.1        ``u_table.g_bank[0].bucket_q[60]$_DFFE_PP_/D``
table bank 1   269.1      ``u_table.g_bank[1].macro_address_q[2]$_DFFE_PP_/QN``  331.2        ``u_table.g_bank[1].bucket_q[252]$_DFFE_PP_/D``
table bank 2   302.0      ``u_table.g_bank[2].bucket_q[93]$_DFFE_PP_/QN``        307.7        ``u_table.g_bank[2].bucket_q[60]$_DFFE_PP_/D``
table bank 3   281.8      ``u_table.g_bank[3].bucket_q[84]$_DFFE_PP_/QN``        346.7        ``u_table.g_bank[3].bucket_q[124]$_DFFE_PP_/D``
table bank 4   309.5      ``u_table.g_bank[4].bucket_q[138]$_DFFE_PP_/QN``       342.1        ``u_table.g_bank[4].bucket_q[191]$_DFFE_PP_/D``
table bank 5   289.0      ``u_table.g_bank[5].macro_address_q[4]$_DFFE_PP_/QN``  334.4        ``u_table.g_bank[5].bucket_q[60]$_DFFE_PP_/D``
table bank 6   159.6      ``u_table.g_bank[6].macro_address_q[2]$_DFFE_PP_/QN``  328.0        ``u_table.g_bank[6].bucket_q[127]$_DFFE_PP_/D``
table bank 7   132.7      ``u_table.g_bank[7].macro_address_q[1]$_DFFE_PP_/QN``  298.0        ``u_table.g_bank[7].bucket_q[252]$_DFFE_PP_/D``
commit queue   242.5      ``u_order.close1_mask_q[6]$_DFFE_PP_/QN``              384.9        ``u_order.descriptor_q[71]$_DFF_P_/D``
=============  =========  =====================================================  ===========  ====================================================

Setup slack by macro
--------------------

=================================  ================  =================  ==========================================================
Macro                              Into inputs (ps)  From outputs (ps)  Other end of the worse path
=================================  ================  =================  ==========================================================
``u_buffer.g_bank[0].g_slice[0]``  200.9             312.1              ``from u_buffer.g_group[0].write_data_q2[117]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[1]``  276.5             269.0              ``to u_buffer.g_group[1].egress_data_q4[79]$_DFF_P_/D``
``u_buffer.g_bank[0].g_slice[2]``  141.5             270.4              ``from u_buffer.g_group[2].write_data_q2[98]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[3]``  253.9             303.7              ``from u_buffer.g_group[3].write_data_q2[40]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[0]``  205.8             322.6              ``from u_buffer.g_group[0].write_data_q2[117]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[1]``  260.9             278.2              ``from u_buffer.g_group[1].write_data_q2[74]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[2]``  161.6             243.9              ``from u_buffer.g_group[2].write_data_q2[98]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[3]``  205.1             308.1              ``from u_buffer.g_group[3].write_data_q2[63]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[0]``  261.9             297.2              ``from u_buffer.g_group[0].write_data_q2[101]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[1]``  205.5             283.7              ``from u_buffer.g_group[1].write_data_q2[74]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[2]``  85.3              255.0              ``from u_buffer.g_group[2].write_data_q2[74]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[3]``  194.5             268.7              ``from u_buffer.g_group[3].write_data_q2[75]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[0]``  261.5             293.9              ``from u_buffer.g_group[0].write_data_q2[101]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[1]``  199.1             283.6              ``from u_buffer.g_group[1].write_data_q2[104]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[2]``  87.7              250.7              ``from u_buffer.g_group[2].write_data_q2[74]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[3]``  191.1             254.1              ``from u_buffer.g_group[3].write_data_q2[75]$_DFF_P_/QN``
``u_order.g_half[0]``              242.5             386.8              ``from u_order.close1_mask_q[6]$_DFFE_PP_/QN``
``u_order.g_half[1]``              312.9             384.9              ``from u_order.commit_entry_q[0]$_DFFE_PP_/QN``
``u_table.g_bank[0].g_half[0]``    242.6             327.1              ``from u_table.g_bank[0].bucket_q[114]$_DFFE_PP_/QN``
``u_table.g_bank[0].g_half[1]``    262.0             329.6              ``from u_table.g_bank[0].macro_address_q[7]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[0]``    269.1             334.8              ``from u_table.g_bank[1].macro_address_q[2]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[1]``    276.7             331.2              ``from u_table.g_bank[1].macro_address_q[2]$_DFFE_PP_/QN``
``u_table.g_bank[2].g_half[0]``    302.0             307.7              ``from u_table.g_bank[2].bucket_q[93]$_DFFE_PP_/QN``
``u_table.g_bank[2].g_half[1]``    312.1             332.1              ``from u_table.g_bank[2].bucket_q[228]$_DFFE_PP_/QN``
``u_table.g_bank[3].g_half[0]``    281.8             346.7              ``from u_table.g_bank[3].bucket_q[84]$_DFFE_PP_/QN``
``u_table.g_bank[3].g_half[1]``    292.3             354.0              ``from u_table.g_bank[3].bucket_q[253]$_DFFE_PP_/QN``
``u_table.g_bank[4].g_half[0]``    313.1             347.8              ``from u_table.g_bank[4].macro_address_q[4]$_DFFE_PP_/QN``
``u_table.g_bank[4].g_half[1]``    309.5             342.1              ``from u_table.g_bank[4].bucket_q[138]$_DFFE_PP_/QN``
``u_table.g_bank[5].g_half[0]``    310.5             334.4              ``from u_table.g_bank[5].macro_address_q[4]$_DFFE_PP_/QN``
``u_table.g_bank[5].g_half[1]``    289.0             354.6              ``from u_table.g_bank[5].macro_address_q[4]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[0]``    201.1             328.0              ``from u_table.g_bank[6].macro_address_q[3]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[1]``    159.6             331.8              ``from u_table.g_bank[6].macro_address_q[2]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[0]``    178.6             310.8              ``from u_table.g_bank[7].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[1]``    132.7             298.0              ``from u_table.g_bank[7].macro_address_q[1]$_DFFE_PP_/QN``
=================================  ================  =================  ==========================================================
