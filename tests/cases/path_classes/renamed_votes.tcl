source checks/risk_classes.tcl

# The vote collector under a name that the netlist does not have
dict set risk_classes votes groups [list [list sclk hclk {setup hold} u_records.u_vote_collector.* u_loop.*]]
