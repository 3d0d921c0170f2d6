s/ ( spare_g03_flop CLK )//
s/^    - clknet_leaf_3__05323_ /&( spare_g03_flop CLK ) /
