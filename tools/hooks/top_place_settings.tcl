# Price of area against period for the top's repairs (laypnr's own option).
set_opt_config -area_per_period $area_per_period
