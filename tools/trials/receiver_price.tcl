# The ECO's repairs price period twice as high
proc eco_repair_config {} {
  set_opt_config -area_per_period 40
}
