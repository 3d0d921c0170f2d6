s/ ( spare_g03_flop CLK )//
s/^    - clknet_leaf_5__04961_ /&( spare_g03_flop CLK ) /
