# laypnr's own options and checks, which the layout scripts take from here when laypnr runs them

# Clock trees keep to the flow's skew and slew bounds, as the tree builder spends skew on data paths otherwise
proc cts_options {} {
  list -max_skew $::cts_max_skew -max_slew $::cts_max_slew
}

# Rounds that even out the built tree, judged by skew alone. On the full netlist they took the tree's own skew
# from 0.41 to 0.30 ns at the slow corner, and a round that no clock wins ends them.
proc balance_clock_trees {} {
  repair_clock_tree -no_timing -judge_by skew -rounds 10 -more_rounds
}

# Repairs behind the tree leave the placement as it stands. Placing the die again undid a whole setup repair
# once (RSZ-9930, WNS -4.5 ns when timed in full). Setup repair changes the cells of failing paths alone: by
# default laypnr sizes every cell together before detailed routing (RSZ-9969), and on the port paths that stayed
# behind it restructured and resized cells of paths that met (trial few_cells in run record recovery-trials:
# 5,475 fewer placed cells and 69,000 um2 less than trial base).
proc repair_options {} {
  list -skip_placing_again -few_cells
}

# Router markers of the design as it stands, counted afresh into a report
proc check_route_markers {report} {
  detailed_route -check_only -output_drc $report
}

# The repairs behind the tree, at global route and in the ECO price period higher than laypnr does far from the
# target (1.2 % of area for 1 % of period by default). At that default the ECO of run signoff-7 left port paths up
# to 40 ps under their margins, and the global-route repair of trial gates-23 left 258 endpoints of the command
# FIFO under theirs; both logs gave the reason: further steps gained less than they cost (RSZ-9933). The core has
# room (130 % of the cells free), and laypnr names 10 to 30 for such a core.
proc eco_repair_config {} {
  set_opt_config -area_per_period 20
}
