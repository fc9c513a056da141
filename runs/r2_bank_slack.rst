Setup slack by macro
====================

Worst setup slack into the inputs and out of the outputs of each macro of ``13_final.odb``, reported on 2026-12-24 18:33 at the slow corner in func mode, with parasitics extracted (final.spef). This file is written by ``make bank-slack`` (``flow/bank_slack.tcl``).

=================================  ================  =================  ==========================================================
Macro                              Into inputs (ps)  From outputs (ps)  Other end of the worse path
=================================  ================  =================  ==========================================================
``u_buffer.g_bank[0].g_slice[0]``  232.9             259.5              ``from u_buffer.g_group[0].write_data_q2[69]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[1]``  286.9             267.8              ``to u_buffer.g_group[1].egress_data_q4[118]$_DFF_P_/D``
``u_buffer.g_bank[0].g_slice[2]``  180.8             207.7              ``from u_buffer.g_group[2].write_data_q2[61]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[3]``  298.5             275.1              ``to u_buffer.g_group[3].egress_data_q4[78]$_DFF_P_/D``
``u_buffer.g_bank[1].g_slice[0]``  231.9             268.5              ``from u_buffer.g_group[0].write_data_q2[69]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[1]``  283.2             284.3              ``from u_buffer.g_group[1].write_data_q2[48]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[2]``  130.7             215.9              ``from u_buffer.g_group[2].write_data_q2[65]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[3]``  248.2             276.7              ``from u_buffer.g_group[3].write_data_q2[69]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[0]``  244.7             294.4              ``from u_buffer.g_group[0].write_data_q2[69]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[1]``  222.1             315.2              ``from u_buffer.g_group[1].write_data_q2[89]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[2]``  104.3             266.6              ``from u_buffer.g_group[2].write_data_q2[92]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[3]``  196.9             303.4              ``from u_buffer.g_group[3].write_data_q2[69]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[0]``  255.7             283.6              ``from u_buffer.g_group[0].write_data_q2[69]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[1]``  218.2             312.5              ``from u_buffer.g_group[1].write_data_q2[89]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[2]``  109.1             256.1              ``from u_buffer.g_group[2].write_data_q2[92]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[3]``  194.5             293.8              ``from u_buffer.g_group[3].write_data_q2[69]$_DFF_P_/QN``
``u_order.g_half[0]``              214.6             400.2              ``from u_order.close1_sequence_q[3]$_DFFE_PP_/QN``
``u_order.g_half[1]``              223.7             415.0              ``from u_order.rf1_address_q[2]$_DFF_P_/QN``
``u_table.g_bank[0].g_half[0]``    321.9             327.7              ``from u_table.g_bank[0].macro_address_q[0]$_DFFE_PP_/QN``
``u_table.g_bank[0].g_half[1]``    318.6             336.0              ``from u_table.g_bank[0].bucket_q[182]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[0]``    326.3             320.5              ``to u_table.g_bank[1].bucket_q[60]$_DFFE_PP_/D``
``u_table.g_bank[1].g_half[1]``    322.9             324.5              ``from u_table.g_bank[1].macro_address_q[2]$_DFFE_PP_/QN``
``u_table.g_bank[2].g_half[0]``    326.0             334.5              ``from u_table.g_bank[2].bucket_q[83]$_DFFE_PP_/QN``
``u_table.g_bank[2].g_half[1]``    336.6             340.2              ``from u_table.g_bank[2].macro_address_q[7]$_DFFE_PP_/QN``
``u_table.g_bank[3].g_half[0]``    331.0             330.9              ``to u_table.g_bank[3].bucket_q[124]$_DFFE_PP_/D``
``u_table.g_bank[3].g_half[1]``    336.4             334.6              ``to u_table.g_bank[3].bucket_q[188]$_DFFE_PP_/D``
``u_table.g_bank[4].g_half[0]``    330.1             329.3              ``to u_table.g_bank[4].bucket_q[124]$_DFFE_PP_/D``
``u_table.g_bank[4].g_half[1]``    330.6             325.3              ``to u_table.g_bank[4].bucket_q[252]$_DFFE_PP_/D``
``u_table.g_bank[5].g_half[0]``    330.2             324.3              ``to u_table.g_bank[5].bucket_q[60]$_DFFE_PP_/D``
``u_table.g_bank[5].g_half[1]``    339.8             318.0              ``to u_table.g_bank[5].bucket_q[188]$_DFFE_PP_/D``
``u_table.g_bank[6].g_half[0]``    313.4             318.5              ``from u_table.g_bank[6].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[1]``    307.3             321.8              ``from u_table.g_bank[6].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[0]``    271.3             304.8              ``from u_table.g_bank[7].macro_address_q[7]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[1]``    282.0             302.2              ``from u_table.g_bank[7].macro_address_q[7]$_DFFE_PP_/QN``
=================================  ================  =================  ==========================================================
