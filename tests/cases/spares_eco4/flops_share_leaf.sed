s/ ( spare_g03_flop CLK )//
s/^    - clknet_leaf_5__05330_ /&( spare_g03_flop CLK ) /
