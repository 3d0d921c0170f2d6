s/ ( spare_g19_flop CLK )//
s/^    - clknet_0__05330_ /&( spare_g19_flop CLK ) /
