# sclk period of each grade in ps. hclk and qclk are sclk divided by 2 and 4, and the
# cfg_clk crossings and both resets are bounded by one sclk period in either mode.
set sclk_periods {1g0 1000 1g1 909}

# Releases 1.0 to 1.2 are the 1.0 GHz grade. Make and sign-off name another in GRADE.
set grade 1g0
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
set sclk_period [dict get $sclk_periods $grade]
