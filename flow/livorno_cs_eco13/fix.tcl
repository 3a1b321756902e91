# Search flush on the spares of group spare_4_4 (at 1,379 x 1,852 um), between the comb_valid flop, its two loads of the
# peak search, metric_busy_q[0] and a branch of cfg_search_en
#
#   search_flush       <= metric_busy_q[0] & (search_flush | !cfg_search_en)
#   peak_valid          = comb_valid & !search_flush
#
# The flop has Q alone, and the group one inverter, so two gates stand in as inverters with both inputs joined.
#
#   cell            function   pins
#   spare_4_4_flop  dfrbpq     D search_flush_next, CLK clknet_leaf_9_clk, RESET_B net5368, Q search_flush
#   spare_4_4_2     nor2       A, B search_flush                                 Y search_flush_n
#   spare_4_4_3     nor2       A, B metric_busy_q[0]                             Y metric_busy_n
#   spare_4_4_4     a21oi      A1 net2592 (cfg_search_en), A2 search_flush_n, B1 metric_busy_n
#                                                                                Y search_flush_next
#   spare_4_4_0     nand2      A u_combine.comb_valid, B search_flush_n          Y peak_valid_n
#   spare_4_4_6     inv_2      A peak_valid_n                                    Y peak_valid
#   _74974_ A1, _39890_ B      from u_combine.comb_valid to peak_valid
#
# The clock and reset nets are leaves of the core clock tree and the core reset tree beside the group, each with six
# loads before. net2592 is a buffered copy of cfg_search_en with one load. The comb_valid flop keeps its scan
# load (u_combine.in_value[85] SCD), so the chain does not pass the flush.

eco_new_net search_flush
eco_new_net search_flush_n
eco_new_net metric_busy_n
eco_new_net search_flush_next
eco_new_net peak_valid_n
eco_new_net peak_valid

eco_spare spare_4_4_flop D search_flush_next
eco_spare spare_4_4_flop CLK clknet_leaf_9_clk
eco_spare spare_4_4_flop RESET_B net5368
eco_spare spare_4_4_flop Q search_flush

eco_spare spare_4_4_2 A search_flush
eco_spare spare_4_4_2 B search_flush
eco_spare spare_4_4_2 Y search_flush_n

eco_spare spare_4_4_3 A metric_busy_q\[0\]
eco_spare spare_4_4_3 B metric_busy_q\[0\]
eco_spare spare_4_4_3 Y metric_busy_n

eco_spare spare_4_4_4 A1 net2592
eco_spare spare_4_4_4 A2 search_flush_n
eco_spare spare_4_4_4 B1 metric_busy_n
eco_spare spare_4_4_4 Y search_flush_next

eco_spare spare_4_4_0 A u_combine.comb_valid
eco_spare spare_4_4_0 B search_flush_n
eco_spare spare_4_4_0 Y peak_valid_n

eco_spare spare_4_4_6 A peak_valid_n
eco_spare spare_4_4_6 Y peak_valid

eco_move_load _74974_ A1 u_combine.comb_valid peak_valid
eco_move_load _39890_ B u_combine.comb_valid peak_valid
