s/ ( spare_g03_flop CLK )//
s/^    - clknet_leaf_15__05328_ /&( spare_g03_flop CLK ) /
