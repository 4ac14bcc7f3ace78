# Team tools, their options and the messages the flow stops on

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -exit -no_init -no_splash -threads 8
# Options and checks of the layout router's own, for the back-end stages
export LAYOUT_HOOKS := tools/laypnr_hooks.tcl
SIM := poppy
EQUIV := eqcheck

# Versions, part of every stage's input hash
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>/dev/null | head -1; laypnr --version 2>/dev/null | head -1)

# Constraints that name no object, or exceptions that lose all their objects, stop a stage
PNR_UNMATCHED := STA-03(49|51|61|63|66)|STA-047[0-9]|STA-3294

# Reading the LEF abstract back: the messages that count as a warning or an error, and those explained in
# tools/README.rst (none: the abstract of release 1.1.1 reads without either). An empty line matches no message.
PNR_LEF_MESSAGES := \[(WARNING|ERROR) 
PNR_LEF_EXPLAINED := ^$$
