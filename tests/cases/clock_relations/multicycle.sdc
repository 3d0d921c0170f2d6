source constraints/func.sdc

# The loop takes its votes at every second sclk edge, so the vote counters get two cycles.
set_multicycle_path -setup 2 -from [get_clocks sclk] -to [get_clocks hclk]
# Hold stays at the launch edge.
set_multicycle_path -hold 1 -from [get_clocks sclk] -to [get_clocks hclk]
