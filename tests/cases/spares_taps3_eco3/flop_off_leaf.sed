s/ ( spare_g19_flop CLK )//
s/^    - clknet_0__04961_ /&( spare_g19_flop CLK ) /
