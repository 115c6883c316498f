# Repair settings of the layout tool for the top, kept in the design from placement on
# Setup repair stops early by default where the miss is wide, since it prices 1% of the period at about
# 1.2% of cell area. The top has room (over 60,000 um2 free), so speed is priced higher, and repair goes
# on to close the endpoints within reach when the worst one cannot be met.
set_opt_config -area_per_period 20 -close_reachable 1
