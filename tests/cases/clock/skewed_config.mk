# Skewed clock case settings

export CLOCK_MAX_SKEW = 30
