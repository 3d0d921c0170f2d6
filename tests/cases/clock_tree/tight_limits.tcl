# INSERTION
# A tenth of the real budget, which no tree meets
set insertion_limit {sclk 35 hclk 42 qclk 42}
set insertion_corners {SS}

# SKEW
set skew_limit 8
set skew_corners {SS FF}
