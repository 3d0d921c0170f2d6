/^    - spare_g26_[a-z0-9_]* [A-Za-z0-9_]* + /d
/^    - spare_g26_low /,/;$/d
/^    - spare_g26_high /,/;$/d
s/ ( spare_g26_flop CLK )//
