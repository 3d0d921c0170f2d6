/^    - spare_g27_[a-z0-9_]* [A-Za-z0-9_]* + /d
/^    - spare_g27_low /,/;$/d
/^    - spare_g27_high /,/;$/d
s/ ( spare_g27_flop CLK )//
