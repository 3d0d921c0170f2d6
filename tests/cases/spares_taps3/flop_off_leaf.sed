s/ ( spare_g19_flop CLK )//
s/^    - clknet_0__04956_ /&( spare_g19_flop CLK ) /
