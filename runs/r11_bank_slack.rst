Setup slack by bank
===================

Worst setup slack into and out of each bank of run r11 (commit 2a10d38), from ``13_final.odb``, reported on 2026-12-27 05:52 at the slow corner in func mode, with parasitics extracted (final.spef). This file is written by ``make bank-slack`` (``flow/bank_slack.tcl``).

=============  =========  =====================================================  ===========  =====================================================
Bank           Into (ps)  Start of the worst path in                             Out of (ps)  End of the worst path out
=============  =========  =====================================================  ===========  =====================================================
buffer bank 0  172.9      ``u_buffer.g_group[2].write_data_q2[98]$_DFF_P_/QN``   265.6        ``u_buffer.g_group[2].egress_data_q4[94]$_DFF_P_/D``
buffer bank 1  168.3      ``u_buffer.g_group[2].write_data_q2[98]$_DFF_P_/QN``   266.8        ``u_buffer.g_group[2].egress_data_q4[94]$_DFF_P_/D``
buffer bank 2  93.6       ``u_buffer.g_group[2].write_data_q2[74]$_DFF_P_/QN``   262.8        ``u_buffer.g_group[2].lane_data_q4[47]$_DFF_P_/D``
buffer bank 3  94.5       ``u_buffer.g_group[2].write_data_q2[74]$_DFF_P_/QN``   255.7        ``u_buffer.g_group[3].egress_data_q4[121]$_DFF_P_/D``
table bank 0   225.2      ``u_table.g_bank[0].macro_address_q[5]$_DFFE_PP_/QN``  326.8        ``u_table.g_bank[0].bucket_q[252]$_DFFE_PP_/D``
table bank 1   299.6      ``u_table.g_bank[1].macro_address_q[6]$_DFFE_PP_/QN``  300.6        ``u_table.g_bank[1].bucket_q[191]$_DFFE_PP_/D``
table bank 2   296.7      ``u_table.g_bank[2].bucket_q[190]$_DFFE_PP_/QN``       322.4        ``u_table.g_bank[2].bucket_q[252]$_DFFE_PP_/D``
table bank 3   291.4      ``u_table.g_bank[3].bucket_q[74]$_DFFE_PP_/QN``        343.2        ``u_table.g_bank[3].bucket_q[124]$_DFFE_PP_/D``
table bank 4   290.3      ``u_table.g_bank[4].macro_address_q[4]$_DFFE_PP_/QN``  356.7        ``u_table.g_bank[4].bucket_q[60]$_DFFE_PP_/D``
table bank 5   280.4      ``u_table.g_bank[5].macro_address_q[4]$_DFFE_PP_/QN``  343.5        ``u_table.g_bank[5].bucket_q[252]$_DFFE_PP_/D``
table bank 6   116.4      ``u_table.g_bank[6].macro_address_q[2]$_DFFE_PP_/QN``  306.7        ``u_table.g_bank[6].bucket_q[127]$_DFFE_PP_/D``
table bank 7   137.1      ``u_table.g_bank[7].macro_address_q[1]$_DFFE_PP_/QN``  293.4        ``u_table.g_bank[7].bucket_q[252]$_DFFE_PP_/D``
commit queue   212.9      ``u_order.close1_mask_q[6]$_DFFE_PP_/QN``              403.9        ``u_order.descriptor_q[95]$_DFF_P_/D``
=============  =========  =====================================================  ===========  =====================================================

Setup slack by macro
--------------------

=================================  ================  =================  ==========================================================
Macro                              Into inputs (ps)  From outputs (ps)  Other end of the worse path
=================================  ================  =================  ==========================================================
``u_buffer.g_bank[0].g_slice[0]``  213.3             346.4              ``from u_buffer.g_group[0].write_data_q2[111]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[1]``  247.3             288.6              ``from u_buffer.g_group[1].write_data_q2[74]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[2]``  172.9             265.6              ``from u_buffer.g_group[2].write_data_q2[98]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[3]``  246.3             309.0              ``from u_buffer.g_group[3].write_data_q2[40]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[0]``  260.9             307.5              ``from u_buffer.g_group[0].write_data_q2[111]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[1]``  257.7             281.3              ``from u_buffer.g_group[1].write_data_q2[74]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[2]``  168.3             266.8              ``from u_buffer.g_group[2].write_data_q2[98]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[3]``  221.9             287.9              ``from u_buffer.g_group[3].write_data_q2[63]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[0]``  253.0             305.4              ``from u_buffer.g_group[0].write_data_q2[101]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[1]``  208.3             300.2              ``from u_buffer.g_group[1].write_data_q2[74]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[2]``  93.6              262.8              ``from u_buffer.g_group[2].write_data_q2[74]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[3]``  168.7             275.6              ``from u_buffer.g_group[3].write_data_q2[75]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[0]``  249.8             303.7              ``from u_buffer.g_group[0].write_data_q2[101]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[1]``  204.6             299.0              ``from u_buffer.g_group[1].write_data_q2[74]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[2]``  94.5              265.7              ``from u_buffer.g_group[2].write_data_q2[74]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[3]``  167.1             255.7              ``from u_buffer.g_group[3].write_data_q2[75]$_DFF_P_/QN``
``u_order.g_half[0]``              212.9             406.5              ``from u_order.close1_mask_q[6]$_DFFE_PP_/QN``
``u_order.g_half[1]``              286.7             403.9              ``from u_order.commit_entry_q[0]$_DFFE_PP_/QN``
``u_table.g_bank[0].g_half[0]``    225.2             363.1              ``from u_table.g_bank[0].macro_address_q[5]$_DFFE_PP_/QN``
``u_table.g_bank[0].g_half[1]``    260.2             326.8              ``from u_table.g_bank[0].macro_address_q[7]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[0]``    299.6             312.7              ``from u_table.g_bank[1].macro_address_q[6]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[1]``    311.1             300.6              ``to u_table.g_bank[1].bucket_q[191]$_DFFE_PP_/D``
``u_table.g_bank[2].g_half[0]``    327.3             323.6              ``to u_table.g_bank[2].bucket_q[60]$_DFFE_PP_/D``
``u_table.g_bank[2].g_half[1]``    296.7             322.4              ``from u_table.g_bank[2].bucket_q[190]$_DFFE_PP_/QN``
``u_table.g_bank[3].g_half[0]``    291.4             343.2              ``from u_table.g_bank[3].bucket_q[74]$_DFFE_PP_/QN``
``u_table.g_bank[3].g_half[1]``    302.3             351.5              ``from u_table.g_bank[3].bucket_q[253]$_DFFE_PP_/QN``
``u_table.g_bank[4].g_half[0]``    290.3             356.7              ``from u_table.g_bank[4].macro_address_q[4]$_DFFE_PP_/QN``
``u_table.g_bank[4].g_half[1]``    301.6             359.0              ``from u_table.g_bank[4].macro_address_q[4]$_DFFE_PP_/QN``
``u_table.g_bank[5].g_half[0]``    280.4             347.1              ``from u_table.g_bank[5].macro_address_q[4]$_DFFE_PP_/QN``
``u_table.g_bank[5].g_half[1]``    280.5             343.5              ``from u_table.g_bank[5].macro_address_q[4]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[0]``    172.0             306.7              ``from u_table.g_bank[6].macro_address_q[2]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[1]``    116.4             317.4              ``from u_table.g_bank[6].macro_address_q[2]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[0]``    184.1             306.6              ``from u_table.g_bank[7].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[1]``    137.1             293.4              ``from u_table.g_bank[7].macro_address_q[1]$_DFFE_PP_/QN``
=================================  ================  =================  ==========================================================
