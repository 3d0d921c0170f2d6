s/ ( spare_g01_flop CLK )//
s/^    - clknet_leaf_1__04961_ /&( spare_g01_flop CLK ) /
