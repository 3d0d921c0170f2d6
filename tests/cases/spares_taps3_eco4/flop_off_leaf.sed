s/ ( spare_g19_flop CLK )//
s/^    - clknet_0__04963_ /&( spare_g19_flop CLK ) /
