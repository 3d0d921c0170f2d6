s/ ( spare_g01_flop CLK )//
s/^    - clknet_leaf_1__04963_ /&( spare_g01_flop CLK ) /
