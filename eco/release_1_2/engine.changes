# ==============================================================================
# engine.changes: release 1.2, AMBIG in result bit 95
# ==============================================================================

# The CRC checker's match of each list path, as the release 1.1 netlist
# holds it, from scripts/eco/find_nets.py --zero-test on the remainder
# registers (one polarity of each is enough):
#   net976  match 0 low   _10894_  match 1 low
#   _10906_ match 2 low   _10888_  match 3 high
# net843 is the checker's select, and u_crc.result_data[95] already loads
# 0 on select and holds otherwise (_32956_). Its new input is
#   select ? ambiguous : held value
# with ambiguous = two or more matches. Every gate comes from the cluster
# spare_traceback_4, next to the four match gates.

# Pairs 0-1 and 2-3
net ambig_both_01
net ambig_any_01
net ambig_match3_low
net ambig_any_23
connect spare_traceback_4_nor2_0/A  net976
connect spare_traceback_4_nor2_0/B  _10894_
connect spare_traceback_4_nor2_0/Y  ambig_both_01
connect spare_traceback_4_nand2_0/A net976
connect spare_traceback_4_nand2_0/B _10894_
connect spare_traceback_4_nand2_0/Y ambig_any_01
connect spare_traceback_4_inv1_0/A  _10888_
connect spare_traceback_4_inv1_0/Y  ambig_match3_low
connect spare_traceback_4_nand2_1/A _10906_
connect spare_traceback_4_nand2_1/B ambig_match3_low
connect spare_traceback_4_nand2_1/Y ambig_any_23

# Two or more matches: both of 2-3, both of 0-1, or one of each pair
net ambig_none_across
net ambig
connect spare_traceback_4_aoi21_0/A1 ambig_any_01
connect spare_traceback_4_aoi21_0/A2 ambig_any_23
connect spare_traceback_4_aoi21_0/B  ambig_both_01
connect spare_traceback_4_aoi21_0/Y  ambig_none_across
connect spare_traceback_4_oai21_0/A1 _10906_
connect spare_traceback_4_oai21_0/A2 ambig_match3_low
connect spare_traceback_4_oai21_0/B  ambig_none_across
connect spare_traceback_4_oai21_0/Y  ambig

# Load on select, hold otherwise. The register's output is inverted (QN).
net ambig_load_low
net ambig_result_d
connect spare_traceback_4_nand2_2/A  net843
connect spare_traceback_4_nand2_2/B  ambig
connect spare_traceback_4_nand2_2/Y  ambig_load_low
connect spare_traceback_4_oai21_1/A1 _00216_
connect spare_traceback_4_oai21_1/A2 net843
connect spare_traceback_4_oai21_1/B  ambig_load_low
connect spare_traceback_4_oai21_1/Y  ambig_result_d

# The old input gate keeps its inputs and loses its output
disconnect u_crc.result_data[95]$_DFFE_PP_/D
connect    u_crc.result_data[95]$_DFFE_PP_/D ambig_result_d
disconnect _32956_/Y
