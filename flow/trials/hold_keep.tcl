# The ECO's hold repair leaves every padded path 0.25 ns of setup above the repair's margin, about 0.47 ns in func
set hold_repair_setup_margin 0.30
