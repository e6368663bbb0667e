# laypnr: the repairs' price of period against area (set_opt_config -area_per_period, laypnr 0.25).
# At its default of 2.7% of area for 1% of period near the target, the top's repairs stopped short
# of their setup margins with three times the cells' area free in the rows (RSZ-9933).
set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD)
