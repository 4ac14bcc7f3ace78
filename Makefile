# trk_core: synthesis and the layout through placement

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

SYNTH_DIR := build/synth
PNR_DIR := build/pnr
SETTINGS := flow/settings.tcl
FUNC_SDC := constraints/trk_core_func.sdc
SHIFT_SDC := constraints/trk_core_shift.sdc
VIEWER := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

# Sources from design.json, or the package and then the other modules of rtl/ until it exists
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_FILES ?= rtl/trk_pkg.sv $(filter-out rtl/trk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES ?=
endif

.PHONY: all check synth floorplan pins scan_swap pdn scan_stitch place check-floorplan check-floorplan-mutants \
        check-constraints picture clean-pnr clean FORCE

all: place check

check: check-floorplan check-floorplan-mutants check-constraints

# A stage runs again when the content of its inputs changes, not their dates. Each stage hashes its inputs into a
# file that is rewritten only when the hashes differ, and the stage's result depends on that file.
define input_hash
@mkdir -p $(@D)
@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One layout stage: its script, a log, and a stop on constraints that name nothing
define layout_stage
@start=$$(date +%s); \
$(PNR) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }; \
if grep -E '$(PNR_UNMATCHED)' $(PNR_DIR)/$(1).log; then echo "$(1): constraints name objects that are not there"; exit 1; fi; \
echo "$(1): $$(( $$(date +%s) - start )) s, log in $(PNR_DIR)/$(1).log"
endef

# Synthesis
synth: $(SYNTH_DIR)/trk_core.v

$(SYNTH_DIR)/synth.hash: $(SYNTH_SCRIPT) $(SETTINGS) $(FUNC_SDC) $(RTL_FILES) FORCE
	$(input_hash)

$(SYNTH_DIR)/trk_core.v: $(SYNTH_DIR)/synth.hash
	@start=$$(date +%s); \
	$(SYNTH) $(SYNTH_SCRIPT) $(addprefix -I ,$(RTL_INCLUDES)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s, log in $(SYNTH_DIR)/synth.log"
	@cat $(SYNTH_DIR)/trk_core.units.rpt

# Floorplan, pins, scan swap, power grid, scan stitch and placement
floorplan: $(PNR_DIR)/1_floorplan.odb
pins: $(PNR_DIR)/2_pins.odb
scan_swap: $(PNR_DIR)/3_scan_swap.odb
pdn: $(PNR_DIR)/4_pdn.odb
scan_stitch: $(PNR_DIR)/5_scan_stitch.odb
place: $(PNR_DIR)/6_place.odb

$(PNR_DIR)/1_floorplan.hash: flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC) $(SYNTH_DIR)/trk_core.v FORCE
	$(input_hash)
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.hash
	$(call layout_stage,floorplan)

$(PNR_DIR)/2_pins.hash: flow/pins.tcl $(SETTINGS) $(FUNC_SDC) $(PNR_DIR)/1_floorplan.odb FORCE
	$(input_hash)
$(PNR_DIR)/2_pins.odb: $(PNR_DIR)/2_pins.hash
	$(call layout_stage,pins)

$(PNR_DIR)/3_scan_swap.hash: flow/scan_swap.tcl $(SETTINGS) $(PNR_DIR)/2_pins.odb FORCE
	$(input_hash)
$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/3_scan_swap.hash
	$(call layout_stage,scan_swap)

$(PNR_DIR)/4_pdn.hash: flow/pdn.tcl $(SETTINGS) $(PNR_DIR)/3_scan_swap.odb FORCE
	$(input_hash)
$(PNR_DIR)/4_pdn.odb: $(PNR_DIR)/4_pdn.hash
	$(call layout_stage,pdn)

$(PNR_DIR)/5_scan_stitch.hash: flow/scan_stitch.tcl $(SETTINGS) $(FUNC_SDC) $(PNR_DIR)/4_pdn.odb FORCE
	$(input_hash)
$(PNR_DIR)/5_scan_stitch.odb: $(PNR_DIR)/5_scan_stitch.hash
	$(call layout_stage,scan_stitch)

$(PNR_DIR)/6_place.hash: flow/place.tcl $(SETTINGS) $(FUNC_SDC) $(PNR_DIR)/5_scan_stitch.odb FORCE
	$(input_hash)
$(PNR_DIR)/6_place.odb $(PNR_DIR)/6_place.def &: $(PNR_DIR)/6_place.hash
	$(call layout_stage,place)
	@cat $(PNR_DIR)/6_place_timing.summary

# Checks of the placed design
check-floorplan: $(PNR_DIR)/6_place.def
	python3 scripts/check_floorplan.py $<

# Each damaged copy of the placed DEF must fail the floorplan check with its own message
check-floorplan-mutants: $(PNR_DIR)/6_place.def
	@mkdir -p $(PNR_DIR)/mutants
	@grep -v '^#' tests/cases/floorplan_mutations.txt | while IFS=$$'\t' read -r expected expression; do \
	  perl -0pe "$$expression" $< > $(PNR_DIR)/mutants/damaged.def; \
	  if cmp -s $< $(PNR_DIR)/mutants/damaged.def; then echo "mutation changed nothing: $$expected"; exit 1; fi; \
	  if python3 scripts/check_floorplan.py $(PNR_DIR)/mutants/damaged.def > $(PNR_DIR)/mutants/damaged.log; then \
	    echo "passed a damaged DEF: $$expected"; exit 1; fi; \
	  grep -F "FAIL  $$expected" $(PNR_DIR)/mutants/damaged.log || { echo "missed: $$expected"; exit 1; }; \
	done

# Both modes' constraints on the placed design: every object found, every endpoint and input constrained
check-constraints: $(PNR_DIR)/6_place.odb $(FUNC_SDC) $(SHIFT_SDC)
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  log=$(PNR_DIR)/constraints_$$(basename $$sdc .sdc).log; \
	  MODE_SDC=$$sdc $(PNR) flow/constraints.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	  if grep -E '$(PNR_UNMATCHED)' $$log; then echo "$$sdc names objects that are not there"; exit 1; fi; \
	  grep -E '^(Constraints|setup|hold)' $$log; \
	done

picture: $(PNR_DIR)/6_place.png

$(PNR_DIR)/6_place.png: $(PNR_DIR)/6_place.def flow/picture.tcl
	$(VIEWER) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

clean-pnr:
	rm -rf $(PNR_DIR)

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR)
