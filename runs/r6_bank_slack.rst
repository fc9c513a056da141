Setup slack by bank
===================

Worst setup slack into and out of each bank of run r6 (commit 9613bda), from ``13_final.odb``, reported on 2026-12-25 18:52 at the slow corner in func mode, with parasitics extracted (final.spef). This file is written by ``make bank-slack`` (``flow/bank_slack.tcl``).

=============  =========  =====================================================  ===========  ==================================================
Bank           Into (ps)  Start of the worst path in                             Out of (ps)  End of the worst path out
=============  =========  =====================================================  ===========  ==================================================
buffer bank 0  119.4      ``u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``   231.2        ``u_buffer.g_group[2].lane_data_q4[75]$_DFF_P_/D``
buffer bank 1  122.5      ``u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``   229.4        ``u_buffer.g_group[2].lane_data_q4[75]$_DFF_P_/D``
buffer bank 2  93.2       ``u_buffer.g_group[2].write_data_q2[54]$_DFF_P_/QN``   202.0        ``u_buffer.g_group[2].lane_data_q4[11]$_DFF_P_/D``
buffer bank 3  79.9       ``u_buffer.g_group[2].write_data_q2[54]$_DFF_P_/QN``   220.3        ``u_buffer.g_group[2].lane_data_q4[11]$_DFF_P_/D``
table bank 0   251.8      ``u_table.g_bank[0].bucket_q[99]$_DFFE_PP_/QN``        318.0        ``u_table.g_bank[0].bucket_q[252]$_DFFE_PP_/D``
table bank 1   312.1      ``u_table.g_bank[1].bucket_q[210]$_DFFE_PP_/QN``       322.9        ``u_table.g_bank[1].bucket_q[252]$_DFFE_PP_/D``
table bank 2   345.9      ``u_table.g_bank[2].bucket_q[125]$_DFFE_PP_/QN``       328.3        ``u_table.g_bank[2].bucket_q[252]$_DFFE_PP_/D``
table bank 3   304.2      ``u_table.g_bank[3].macro_address_q[1]$_DFFE_PP_/QN``  314.6        ``u_table.g_bank[3].bucket_q[252]$_DFFE_PP_/D``
table bank 4   321.7      ``u_table.g_bank[4].bucket_q[76]$_DFFE_PP_/QN``        319.6        ``u_table.g_bank[4].bucket_q[252]$_DFFE_PP_/D``
table bank 5   323.1      ``u_table.g_bank[5].bucket_q[223]$_DFFE_PP_/QN``       328.9        ``u_table.g_bank[5].bucket_q[60]$_DFFE_PP_/D``
table bank 6   213.1      ``u_table.g_bank[6].macro_address_q[1]$_DFFE_PP_/QN``  315.9        ``u_table.g_bank[6].bucket_q[255]$_DFFE_PP_/D``
table bank 7   122.2      ``u_table.g_bank[7].macro_address_q[6]$_DFFE_PP_/QN``  324.7        ``u_table.g_bank[7].bucket_q[252]$_DFFE_PP_/D``
commit queue   244.5      ``u_order.close1_mask_q[7]$_DFFE_PP_/QN``              409.5        ``u_order.descriptor_q[20]$_DFF_P_/D``
=============  =========  =====================================================  ===========  ==================================================

Setup slack by macro
--------------------

=================================  ================  =================  ==========================================================
Macro                              Into inputs (ps)  From outputs (ps)  Other end of the worse path
=================================  ================  =================  ==========================================================
``u_buffer.g_bank[0].g_slice[0]``  213.3             320.3              ``from u_buffer.g_group[0].write_data_q2[103]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[1]``  297.3             283.9              ``to u_buffer.g_group[1].egress_data_q4[80]$_DFF_P_/D``
``u_buffer.g_bank[0].g_slice[2]``  119.4             231.2              ``from u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``
``u_buffer.g_bank[0].g_slice[3]``  272.2             291.3              ``from u_buffer.g_group[3].write_data_q2[74]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[0]``  235.2             297.3              ``from u_buffer.g_group[0].write_data_q2[103]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[1]``  283.1             290.0              ``from u_buffer.g_group[1].write_data_q2[123]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[2]``  122.5             229.4              ``from u_buffer.g_group[2].write_data_q2[44]$_DFF_P_/QN``
``u_buffer.g_bank[1].g_slice[3]``  253.0             282.8              ``from u_buffer.g_group[3].write_data_q2[91]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[0]``  271.2             293.2              ``from u_buffer.g_group[0].write_data_q2[111]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[1]``  247.0             289.3              ``from u_buffer.g_group[1].write_data_q2[108]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[2]``  93.2              202.0              ``from u_buffer.g_group[2].write_data_q2[54]$_DFF_P_/QN``
``u_buffer.g_bank[2].g_slice[3]``  195.8             279.3              ``from u_buffer.g_group[3].write_data_q2[91]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[0]``  277.2             280.2              ``from u_buffer.g_group[0].write_data_q2[111]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[1]``  236.2             298.3              ``from u_buffer.g_group[1].write_data_q2[108]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[2]``  79.9              220.3              ``from u_buffer.g_group[2].write_data_q2[54]$_DFF_P_/QN``
``u_buffer.g_bank[3].g_slice[3]``  176.9             271.4              ``from u_buffer.g_group[3].write_data_q2[91]$_DFF_P_/QN``
``u_order.g_half[0]``              244.5             409.5              ``from u_order.close1_mask_q[7]$_DFFE_PP_/QN``
``u_order.g_half[1]``              274.5             422.4              ``from u_order.rf1_write_q$_DFF_P_/QN``
``u_table.g_bank[0].g_half[0]``    251.8             322.3              ``from u_table.g_bank[0].bucket_q[99]$_DFFE_PP_/QN``
``u_table.g_bank[0].g_half[1]``    291.3             318.0              ``from u_table.g_bank[0].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[0]``    327.0             331.9              ``from u_table.g_bank[1].bucket_q[7]$_DFFE_PP_/QN``
``u_table.g_bank[1].g_half[1]``    312.1             322.9              ``from u_table.g_bank[1].bucket_q[210]$_DFFE_PP_/QN``
``u_table.g_bank[2].g_half[0]``    345.9             345.0              ``to u_table.g_bank[2].bucket_q[124]$_DFFE_PP_/D``
``u_table.g_bank[2].g_half[1]``    346.5             328.3              ``to u_table.g_bank[2].bucket_q[252]$_DFFE_PP_/D``
``u_table.g_bank[3].g_half[0]``    314.5             321.7              ``from u_table.g_bank[3].bucket_q[62]$_DFFE_PP_/QN``
``u_table.g_bank[3].g_half[1]``    304.2             314.6              ``from u_table.g_bank[3].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[4].g_half[0]``    321.7             339.5              ``from u_table.g_bank[4].bucket_q[76]$_DFFE_PP_/QN``
``u_table.g_bank[4].g_half[1]``    340.2             319.6              ``to u_table.g_bank[4].bucket_q[252]$_DFFE_PP_/D``
``u_table.g_bank[5].g_half[0]``    324.6             328.9              ``from u_table.g_bank[5].bucket_q[82]$_DFFE_PP_/QN``
``u_table.g_bank[5].g_half[1]``    323.1             331.2              ``from u_table.g_bank[5].bucket_q[223]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[0]``    250.8             333.7              ``from u_table.g_bank[6].macro_address_q[5]$_DFFE_PP_/QN``
``u_table.g_bank[6].g_half[1]``    213.1             315.9              ``from u_table.g_bank[6].macro_address_q[1]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[0]``    170.4             334.6              ``from u_table.g_bank[7].macro_address_q[6]$_DFFE_PP_/QN``
``u_table.g_bank[7].g_half[1]``    122.2             324.7              ``from u_table.g_bank[7].macro_address_q[6]$_DFFE_PP_/QN``
=================================  ================  =================  ==========================================================
