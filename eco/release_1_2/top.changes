# ==============================================================================
# top.changes: release 1.2, ENABLE resets to 0 and version 1.2
# ==============================================================================

# Release 1.2 in both revision fields: VERSION {major, minor} = 0x12 and
# the IDCODE's release count 3
version id     0x12
version idcode 3

# ENABLE's two registers with a reset, APB side (pclk) and far side of the
# crossing (core_clk), reset to 1 in release 1.1. Each takes its old input
# ANDed with its domain's reset level, so reset loads 0 and nothing else
# changes. The AND is an AO22 with its second pair on the cluster's tie-low
# net. net1094 and net1914 are buffered copies of apb_rst_n and core_rst_n,
# from scripts/eco/find_nets.py --copies on the reset synchronizers.
net enable_apb_d
connect spare_bay_0_ao22_0/A1 net4018
connect spare_bay_0_ao22_0/A2 net1094
connect spare_bay_0_ao22_0/B1 spare_bay_0_tie_4_net
connect spare_bay_0_ao22_0/B2 spare_bay_0_tie_4_net
connect spare_bay_0_ao22_0/Y  enable_apb_d
disconnect u_apb.ctrl_enable_q$_DFFE_PP_/D
connect    u_apb.ctrl_enable_q$_DFFE_PP_/D enable_apb_d

net enable_core_d
connect spare_spine_3_ao22_0/A1 _18687_
connect spare_spine_3_ao22_0/A2 net1914
connect spare_spine_3_ao22_0/B1 spare_spine_3_tie_4_net
connect spare_spine_3_ao22_0/B2 spare_spine_3_tie_4_net
connect spare_spine_3_ao22_0/Y  enable_core_d
disconnect u_apb.u_ctrl_cdc.dst_data[0]$_SDFFE_PP1P_/D
connect    u_apb.u_ctrl_cdc.dst_data[0]$_SDFFE_PP1P_/D enable_core_d
