# Rounds that even out the built tree, three times as many
proc balance_clock_trees {} {
  repair_clock_tree -no_timing -judge_by skew -rounds 30 -more_rounds
}
