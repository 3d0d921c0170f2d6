s/ ( spare_g19_flop CLK )//
s/^    - clknet_0__05328_ /&( spare_g19_flop CLK ) /
