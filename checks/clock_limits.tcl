# INSERTION
# From the sclk port to the register clock pins, late arrival in ps
set insertion_limit {sclk 350 hclk 420 qclk 420}
set insertion_corners {SS}

# SKEW
# Within each data clock and between registers of two data clocks joined by a path, in ps
set skew_limit 80
set skew_corners {SS FF}

# PORT REGISTERS
# Mean insertion at the port registers against a reference layout, in ps. The chip top
# balances its clocks to release 1.2's figures.
set PORT_TOLERANCE_PS 10
