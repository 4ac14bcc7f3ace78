# The repairs at the tool's default price of period
proc eco_repair_config {} {}
