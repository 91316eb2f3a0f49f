# ==============================================================================
# pins.txt: release 1.2, pins whose slack its record gives
# ==============================================================================
# Engine, in all eight instances: the register of result bit 95, the eight
# spare gates that form its input, the result port that carries AMBIG, and
# the nets of the four matches, select and the held bit, which gained loads
u_engine_*/u_crc.result_data\[95\]$_DFFE_PP_/D
u_engine_*/spare_traceback_4_nor2_0/Y
u_engine_*/spare_traceback_4_nand2_0/Y
u_engine_*/spare_traceback_4_inv1_0/Y
u_engine_*/spare_traceback_4_nand2_1/Y
u_engine_*/spare_traceback_4_aoi21_0/Y
u_engine_*/spare_traceback_4_oai21_0/Y
u_engine_*/spare_traceback_4_nand2_2/Y
u_engine_*/spare_traceback_4_oai21_1/Y
u_engine_*/res_data\[95\]
net u_engine_*/net976
net u_engine_*/_10894_
net u_engine_*/_10906_
net u_engine_*/_10888_
net u_engine_*/net843
net u_engine_*/_00216_
# Top: the two registers of ENABLE with a reset, their spare AO22 gates,
# and the old inputs and reset copies that the gates read
u_apb.ctrl_enable_q$_DFFE_PP_/D
spare_bay_0_ao22_0/Y
u_apb.u_ctrl_cdc.dst_data\[0\]$_SDFFE_PP1P_/D
spare_spine_3_ao22_0/Y
net net4018
net net1094
net _18687_
net net1914
