s/ ( spare_g03_flop CLK )//
s/^    - clknet_leaf_3__04963_ /&( spare_g03_flop CLK ) /
