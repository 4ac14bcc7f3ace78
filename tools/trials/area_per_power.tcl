# Power priced in placement and the repairs: at 1 % of area for 1 % of power, placement lines registers up for their
# clock and the repairs price registers' clock pins by their clocks
proc place_repair_config {} { set_opt_config -area_per_power 1 }
proc eco_repair_config {} { set_opt_config -area_per_period 20 -area_per_power 1 }
