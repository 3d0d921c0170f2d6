s/ ( spare_g01_flop CLK )//
s/^    - clknet_leaf_1__05330_ /&( spare_g01_flop CLK ) /
