# wrong on purpose: an idle limit of 1% of the full-load power, which no clocked design meets
IDLE_LIMIT_PCT := 1
