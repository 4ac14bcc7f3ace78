# Timing-driven placement and setup repair give slack beyond their aim for area and power
proc place_repair_config {} { set_opt_config -spend_slack 1 }
proc eco_repair_config {} { set_opt_config -area_per_period 20 -spend_slack 1 }
