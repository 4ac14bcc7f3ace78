# trk_core: synthesis, layout, GDS and the final views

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
PYTHON_EXE ?= python3
GDS_MERGE := $(PYTHON_EXE)
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Sources from design.json, or the package and then the other modules of rtl/ until it exists
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_FILES ?= rtl/trk_pkg.sv $(filter-out rtl/trk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES ?=
endif

.PHONY: all check synth floorplan pins scan_swap pdn spares scan_stitch place check-floorplan check-floorplan-mutants \
        check-constraints picture cts groute droute eco fill final gds layout check-region-usage check-region-usage-input \
        routed-picture clean-pnr clean FORCE

all: place check

# Scan shift simulation through every chain, and the four-state check of the outputs after reset
include tools/scan.mk

check: check-floorplan check-floorplan-mutants check-constraints check-spares check-spares-mutants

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

# Floorplan, pins, scan swap, power grid, spare cells, scan stitch and placement
floorplan: $(PNR_DIR)/1_floorplan.odb
pins: $(PNR_DIR)/2_pins.odb
scan_swap: $(PNR_DIR)/3_scan_swap.odb
pdn: $(PNR_DIR)/4_pdn.odb
spares: $(PNR_DIR)/4_spares.odb
scan_stitch: $(PNR_DIR)/5_scan_stitch.odb
place: $(PNR_DIR)/6_place.odb

$(PNR_DIR)/1_floorplan.hash: flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC) $(SYNTH_DIR)/trk_core.v FORCE
	$(input_hash)
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.hash
	$(call layout_stage,floorplan)

$(PNR_DIR)/2_pins.hash: flow/pins.tcl flow/pin_places.csv $(SETTINGS) $(FUNC_SDC) $(PNR_DIR)/1_floorplan.odb FORCE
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

$(PNR_DIR)/4_spares.hash: flow/spares.tcl $(SETTINGS) $(FUNC_SDC) $(PNR_DIR)/4_pdn.odb FORCE
	$(input_hash)
$(PNR_DIR)/4_spares.odb $(PNR_DIR)/spares.rpt &: $(PNR_DIR)/4_spares.hash
	$(call layout_stage,spares)
	@tail -1 $(PNR_DIR)/spares.rpt

$(PNR_DIR)/5_scan_stitch.hash: flow/scan_stitch.tcl $(SETTINGS) $(FUNC_SDC) $(PNR_DIR)/4_spares.odb FORCE
	$(input_hash)
$(PNR_DIR)/5_scan_stitch.odb: $(PNR_DIR)/5_scan_stitch.hash
	$(call layout_stage,scan_stitch)

$(PNR_DIR)/6_place.hash: flow/place.tcl $(SETTINGS) $(FUNC_SDC) $(PNR_DIR)/5_scan_stitch.odb FORCE
	$(input_hash)
$(PNR_DIR)/6_place.odb $(PNR_DIR)/6_place.def &: $(PNR_DIR)/6_place.hash
	$(call layout_stage,place)
	@cat $(PNR_DIR)/6_place_timing.summary

# Clock trees, global route, detailed route, ECO, fill and the final views
cts: $(PNR_DIR)/7_cts.odb
groute: $(PNR_DIR)/8_groute.odb
droute: $(PNR_DIR)/9_droute.odb
eco: $(PNR_DIR)/9_eco.odb
fill: $(PNR_DIR)/10_fill.odb
final: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds
layout: gds routed-picture check-region-usage

BACK_END := flow/timing.tcl flow/margins.tcl flow/routing.tcl $(LAYOUT_HOOKS) $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)

$(PNR_DIR)/7_cts.hash: flow/cts.tcl $(BACK_END) $(PNR_DIR)/6_place.odb FORCE
	$(input_hash)
$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/7_cts.hash
	$(call layout_stage,cts)
	@cat $(PNR_DIR)/7_cts_timing.summary

$(PNR_DIR)/8_groute_repair.hash: flow/groute.tcl $(BACK_END) $(PNR_DIR)/7_cts.odb FORCE
	$(input_hash)
$(PNR_DIR)/8_groute_repair.odb: $(PNR_DIR)/8_groute_repair.hash
	$(call layout_stage,groute)
	@cat $(PNR_DIR)/8_groute_first_timing.summary

$(PNR_DIR)/8_groute.hash: flow/groute_final.tcl $(BACK_END) $(PNR_DIR)/8_groute_repair.odb FORCE
	$(input_hash)
$(PNR_DIR)/8_groute.odb $(PNR_DIR)/8_groute.segments $(PNR_DIR)/8_groute_congestion.rpt &: $(PNR_DIR)/8_groute.hash
	$(call layout_stage,groute_final)
	@cat $(PNR_DIR)/8_groute_timing.summary

# Track usage over the network region, and no overflow
REGION_USAGE = python3 scripts/region_usage.py --lef $(TECH_LEF) --layers Metal1 Metal2 Metal3 Metal4 Metal5 \
  --floorplan $(PNR_DIR)/floorplan.rpt --markers $(PNR_DIR)/8_groute_congestion.rpt

check-region-usage: $(PNR_DIR)/8_groute_region.rpt

$(PNR_DIR)/8_groute_region.rpt: $(PNR_DIR)/8_groute.segments $(PNR_DIR)/groute_final.log scripts/region_usage.py
	$(REGION_USAGE) --segments $< --router-log $(PNR_DIR)/groute_final.log --output $@

# The usage check must refuse a router log without its congestion report
check-region-usage-input: $(PNR_DIR)/8_groute.segments
	@mkdir -p $(PNR_DIR)/mutants
	@for log in tests/cases/region_usage/*.log /nonexistent/groute.log; do \
	  if $(REGION_USAGE) --segments $< --router-log $$log --output $(PNR_DIR)/mutants/region.rpt 2> $(PNR_DIR)/mutants/region.err; then \
	    echo "region usage passed a bad router log: $$log"; exit 1; fi; \
	  grep -H FAIL $(PNR_DIR)/mutants/region.err; \
	done

$(PNR_DIR)/9_droute.hash: flow/droute.tcl $(BACK_END) $(PNR_DIR)/8_groute.odb FORCE
	$(input_hash)
$(PNR_DIR)/9_droute.odb: $(PNR_DIR)/9_droute.hash
	$(call layout_stage,droute)
	@cat $(PNR_DIR)/9_droute_timing.summary

$(PNR_DIR)/9_eco.hash: flow/eco.tcl $(BACK_END) $(PNR_DIR)/9_droute.odb FORCE
	$(input_hash)
$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/9_eco.hash
	$(call layout_stage,eco)
	@cat $(PNR_DIR)/9_eco_timing.summary

$(PNR_DIR)/10_fill.hash: flow/fill.tcl $(BACK_END) $(PNR_DIR)/9_eco.odb FORCE
	$(input_hash)
$(PNR_DIR)/10_fill.odb: $(PNR_DIR)/10_fill.hash
	$(call layout_stage,fill)

$(PNR_DIR)/final.hash: flow/final.tcl $(BACK_END) $(PNR_DIR)/10_fill.odb FORCE
	$(input_hash)
$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final_func.sdc $(PNR_DIR)/final_shift.sdc &: $(PNR_DIR)/final.hash
	$(call layout_stage,final)
	@cat $(PNR_DIR)/final_timing.summary $(PNR_DIR)/final_clock.rpt

$(PNR_DIR)/final_cells.gds: $(PNR_DIR)/final.def flow/gds.py
	$(GDS_MERGE) flow/gds.py $(PNR_DIR)/final.def $@ > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; exit 1; }
	@tail -3 $(PNR_DIR)/gds.log

# Density fill in the GDS alone, on every layer that the kit's density rules count except TopMetal2, which belongs
# to the chip
FILL_LAYERS := Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
FILL_THREADS := 4

$(PNR_DIR)/final.gds: $(PNR_DIR)/final_cells.gds scripts/metal_fill.py
	$(PYTHON_EXE) scripts/metal_fill.py --threads $(FILL_THREADS) --layers $(FILL_LAYERS) $< $@ \
	  > $(PNR_DIR)/metal_fill.log 2>&1 || { tail -20 $(PNR_DIR)/metal_fill.log; exit 1; }
	@tail -12 $(PNR_DIR)/metal_fill.log

routed-picture: $(PNR_DIR)/final.png

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/routed_picture.tcl
	$(VIEWER) flow/routed_picture.tcl > $(PNR_DIR)/routed_picture.log 2>&1 || { tail -20 $(PNR_DIR)/routed_picture.log; exit 1; }

# Hand-off views: copies of the final layout's files, the LEF abstract and a Liberty model at each corner
VIEWS_DIR := build/views
VIEW_FILES := $(addprefix $(VIEWS_DIR)/trk_core,.gds .v _func.sdc _shift.sdc _slow.spef _fast.spef .lef _slow.lib _fast.lib _spares.csv)
LEF_READER := $(PNR)
LIBERTY_READER := sta -no_init -no_splash -threads 4 -exit

# The abstract, the models and the constraints are also committed under views/, and sign-off holds them to the
# ones just built, so every one of them starts with this line in place of the writer's name and version.
VIEW_HEADER := Generated by `make views` from the routed layout and copied to views/ by `make update-views`; do not edit
COMMITTED_VIEWS := $(addprefix views/trk_core,.lef _slow.lib _fast.lib _func.sdc _shift.sdc _spares.csv)

# $(1): the comment's opening, $(2) its closing
define view_header
sed -i -e '1i $(1) $(VIEW_HEADER)$(2)' -e '1{/generated-by:/d}' $@
endef

.PHONY: views update-views
views: $(VIEW_FILES) $(VIEWS_DIR)/views.check
	@cat $(VIEWS_DIR)/views.check

update-views: views
	cp $(patsubst views/%,$(VIEWS_DIR)/%,$(COMMITTED_VIEWS)) views/
	@git status --short views/

$(VIEWS_DIR)/trk_core.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/trk_core.v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/trk_core_%.sdc: $(PNR_DIR)/final_%.sdc
	@mkdir -p $(@D)
	cp $< $@
	$(call view_header,#)

# The final stage writes both corners' parasitics beside the DEF
$(VIEWS_DIR)/trk_core_%.spef: $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final_$*.spef $@

# The spare table: each spare group's cells with their kinds, instances and places, checked against the routed DEF
$(VIEWS_DIR)/trk_core_spares.csv: scripts/spare_table.py $(PNR_DIR)/spares.rpt $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	python3 scripts/spare_table.py $(PNR_DIR)/spares.rpt $(PNR_DIR)/final.def --lef $(CELL_LEF) --output $@ \
	  | tee $(VIEWS_DIR)/spares_summary.txt

# The models are written without the input drivers, which name the slow library and would add the clock driver's
# delay to every arc of both corners
$(VIEWS_DIR)/func_model.sdc: $(PNR_DIR)/final_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

$(VIEWS_DIR)/trk_core.lef: flow/views.tcl $(SETTINGS) $(PNR_DIR)/10_fill.odb
	@mkdir -p $(@D)
	VIEW=lef $(PNR) flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/lef.log; exit 1; }
	$(call view_header,#)

# The models say what their parasitics leave out
LIB_NOTE := Parasitics extracted from the routed wires without the density fill, which is in the GDS alone; the fill_timing report of make reports bounds its effect

$(VIEWS_DIR)/trk_core_%.lib: $(VIEWS_DIR)/func_model.sdc flow/views.tcl $(SETTINGS) $(PNR_DIR)/10_fill.odb $(PNR_DIR)/final.def
	VIEW=$* $(PNR) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(VIEWS_DIR)/$*.log; then echo "$*: constraints name objects that are not there"; exit 1; fi
	$(call view_header,/*, */)
	sed -i '1a /* $(LIB_NOTE) */' $@

# The abstract read back in the layout tool against the DEF, then each model in a session of its own, slow first.
# The tool must read the abstract without an error or a warning that tools.mk does not explain.
$(VIEWS_DIR)/views.check: $(VIEWS_DIR)/trk_core.lef $(VIEWS_DIR)/trk_core_slow.lib $(VIEWS_DIR)/trk_core_fast.lib \
                          $(PNR_DIR)/final.def flow/views.tcl $(VIEWS_DIR)/abstract.check
	@VIEW=check_lef $(LEF_READER) flow/views.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@if grep -E '$(PNR_LEF_MESSAGES)' $@.log | grep -vE '$(PNR_LEF_EXPLAINED)'; then \
	  echo "the layout tool reported the above reading the abstract"; exit 1; fi
	@for corner in slow fast; do \
	  VIEW=check_$$corner $(LIBERTY_READER) flow/views.tcl >> $@.log 2>&1 || { tail -20 $@.log; exit 1; }; \
	done
	@{ grep -E '^(LEF|signal|slow|fast) ' $@.log; grep -E '^abstract' $(VIEWS_DIR)/abstract.check; } > $@

# The abstract against the hand-off rules: the block obstructed on Metal1 to TopMetal1 but for each pin and its
# clearance, nothing in the keep-out, TopMetal2 free, the block's shape on OVERLAP. CI runs it on the committed
# abstract and the placed DEF, whose die, keep-out and pins are those of the routed one.
ABSTRACT_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
ABSTRACT_LEF ?= $(VIEWS_DIR)/trk_core.lef
ABSTRACT_DEF ?= $(PNR_DIR)/final.def
CHECK_ABSTRACT = python3 scripts/check_abstract.py --tech-lef $(TECH_LEF) --layers $(ABSTRACT_LAYERS)

$(VIEWS_DIR)/abstract.check: $(VIEWS_DIR)/trk_core.lef $(PNR_DIR)/final.def scripts/check_abstract.py
	$(CHECK_ABSTRACT) --lef $< --def $(PNR_DIR)/final.def > $@.log || { cat $@.log; exit 1; }
	mv $@.log $@

.PHONY: check-abstract check-abstract-mutants
check-abstract: $(ABSTRACT_LEF) $(ABSTRACT_DEF)
	$(CHECK_ABSTRACT) --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF)

# Each broken copy of the abstract must fail the abstract check with its own message
check-abstract-mutants: $(ABSTRACT_LEF) $(ABSTRACT_DEF)
	@mkdir -p build/mutants
	@grep -v '^#' tests/cases/abstract_mutations.txt | while IFS=$$'\t' read -r expected expression; do \
	  perl -0pe "$$expression" $(ABSTRACT_LEF) > build/mutants/broken.lef; \
	  if cmp -s $(ABSTRACT_LEF) build/mutants/broken.lef; then echo "mutation changed nothing: $$expected"; exit 1; fi; \
	  if $(CHECK_ABSTRACT) --lef build/mutants/broken.lef --def $(ABSTRACT_DEF) > build/mutants/broken.log; then \
	    echo "passed a broken abstract: $$expected"; exit 1; fi; \
	  grep -m1 -F "FAIL  $$expected" build/mutants/broken.log || { echo "missed: $$expected"; cat build/mutants/broken.log; exit 1; }; \
	done

# Reports of the routed layout for the run records: the cells that the layout added, the worst paths with the port
# budgets they use, and the placement coloured by unit
REPORTS_DIR := build/reports
REPORTER := openroad -exit -no_init -no_splash

.PHONY: reports
reports: $(REPORTS_DIR)/cell_report.txt $(REPORTS_DIR)/path_report.txt $(REPORTS_DIR)/unit_picture.png \
         $(REPORTS_DIR)/fill_timing.txt $(REPORTS_DIR)/gate_report.txt

# The density fill is in the GDS alone, so the extracted timing leaves it out. This run puts the fill's metal into a
# copy of the final database as grounded metal, which bounds its coupling from above, and times it again.
$(REPORTS_DIR)/fill_timing.txt: flow/fill_timing.tcl flow/timing.tcl $(SETTINGS) scripts/fill_shapes.py \
                                $(PNR_DIR)/final.gds $(PNR_DIR)/10_fill.odb $(PNR_DIR)/final.def
	@mkdir -p $(@D)/fill_timing
	$(PYTHON_EXE) scripts/fill_shapes.py $(PNR_DIR)/final.gds $(@D)/fill_timing/shapes.txt
	FILL_SHAPES=$(@D)/fill_timing/shapes.txt FILL_TIMING_DIR=$(@D)/fill_timing $(PNR) flow/fill_timing.tcl \
	  > $(@D)/fill_timing/fill_timing.log 2>&1 || { tail -20 $(@D)/fill_timing/fill_timing.log; exit 1; }
	python3 scripts/fill_timing.py $(PNR_DIR)/final_timing.summary $(@D)/fill_timing/filled_timing.summary > $@
	@cat $@

# The cells that the layout added, by step, unit and synthesized net. openroad can't read the layout tool's databases,
# so the layout tool first writes the worst setup slack of each cell output of the placement database to a file of
# the report folder, then openroad writes the report from it, the synthesized netlist and the final DEF.
CELL_REPORT_INPUTS = NETLIST=$(SYNTH_DIR)/trk_core.v LAYOUT_DEF=$(PNR_DIR)/final.def PLACE_DB=$(PNR_DIR)/6_place.odb
$(REPORTS_DIR)/cell_report.txt: flow/cell_report.tcl $(SETTINGS) $(FUNC_SDC) $(SYNTH_DIR)/trk_core.v $(PNR_DIR)/final.def \
                                $(PNR_DIR)/6_place.odb
	@mkdir -p $(@D)
	CELL_REPORT_STEP=slack $(CELL_REPORT_INPUTS) REPORT_DIR=$(@D) $(PNR) flow/cell_report.tcl > $(@D)/cell_report_slack.log 2>&1 \
	  || { tail -20 $(@D)/cell_report_slack.log; echo "FAIL cell report: no placement slack, log in $(@D)/cell_report_slack.log"; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(@D)/cell_report_slack.log; then echo "FAIL cell report: the constraints name objects that are not there"; exit 1; fi
	$(CELL_REPORT_INPUTS) REPORT_DIR=$(@D) $(REPORTER) -threads 4 flow/cell_report.tcl > $(@D)/cell_report.log 2>&1 \
	  || { tail -20 $(@D)/cell_report.log; echo "FAIL cell report, log in $(@D)/cell_report.log"; exit 1; }
	@cat $@

# Each missing or broken input must stop the cell report with a FAIL line of its own: the placement database missing
# in either step, the final DEF missing, and a slack file cut short. Every case stops before any design is read.
CELL_REPORT_MUTANTS := build/mutants/cell_report
.PHONY: check-cell-report-input
check-cell-report-input: flow/cell_report.tcl $(SETTINGS) tests/cases/cell_report/slack_cut.txt
	@mkdir -p $(CELL_REPORT_MUTANTS)
	@broken() { expected=$$1; shift; \
	  if env "$$@" > $(CELL_REPORT_MUTANTS)/broken.log 2>&1; then echo "FAIL passed a broken input: $$expected"; exit 1; fi; \
	  grep -m1 -F "FAIL $$expected" $(CELL_REPORT_MUTANTS)/broken.log || { echo "FAIL missed: $$expected"; tail -5 $(CELL_REPORT_MUTANTS)/broken.log; exit 1; }; }; \
	broken "no placement database $(CELL_REPORT_MUTANTS)/missing.odb" CELL_REPORT_STEP=slack PLACE_DB=$(CELL_REPORT_MUTANTS)/missing.odb \
	  REPORT_DIR=$(CELL_REPORT_MUTANTS) $(PNR) flow/cell_report.tcl; \
	broken "no placement database $(CELL_REPORT_MUTANTS)/missing.odb" PLACE_DB=$(CELL_REPORT_MUTANTS)/missing.odb \
	  REPORT_DIR=$(CELL_REPORT_MUTANTS) $(REPORTER) flow/cell_report.tcl; \
	broken "no final DEF $(CELL_REPORT_MUTANTS)/missing.def" LAYOUT_DEF=$(CELL_REPORT_MUTANTS)/missing.def \
	  REPORT_DIR=$(CELL_REPORT_MUTANTS) $(REPORTER) flow/cell_report.tcl; \
	broken "tests/cases/cell_report/slack_cut.txt ends before its end line" PLACE_SLACK=tests/cases/cell_report/slack_cut.txt \
	  REPORT_DIR=$(CELL_REPORT_MUTANTS) $(REPORTER) flow/cell_report.tcl

# The flip-flops behind each clock gate, walked back through the routed tree, with the gates' copies
$(REPORTS_DIR)/gate_report.txt: flow/gate_report.tcl $(SETTINGS) $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	REPORT_DIR=$(@D) $(REPORTER) -threads 1 flow/gate_report.tcl > $(@D)/gate_report.log 2>&1 || { tail -20 $(@D)/gate_report.log; exit 1; }
	@head -5 $@

$(REPORTS_DIR)/path_report.txt: flow/path_report.tcl flow/timing.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	REPORT_DIR=$(@D) $(REPORTER) -threads 1 flow/path_report.tcl > $(@D)/path_report.log 2>&1 || { tail -20 $(@D)/path_report.log; exit 1; }
	@cat $@

$(REPORTS_DIR)/unit_picture.png: scripts/unit_picture.py $(PNR_DIR)/final.def $(SYNTH_DIR)/trk_core.v
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture.py --def $(PNR_DIR)/final.def --netlist $(SYNTH_DIR)/trk_core.v --out $(@D) \
	  > $(@D)/unit_picture.log 2>&1 || { tail -20 $(@D)/unit_picture.log; exit 1; }
	@cat $(@D)/unit_report.txt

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

# The spare cells as placed: each cell of the spare stage's report in the placed DEF as the same kind, at the same
# place and fixed, with the table's counts and reach
SPARE_TABLE = python3 scripts/spare_table.py $(PNR_DIR)/spares.rpt
.PHONY: check-spares check-spares-mutants
check-spares: $(PNR_DIR)/spares.rpt $(PNR_DIR)/6_place.def scripts/spare_table.py
	$(SPARE_TABLE) $(PNR_DIR)/6_place.def --lef $(CELL_LEF) --output $(PNR_DIR)/spares_placed.csv

# Each broken copy of the placed DEF must fail the spare check with its own message
check-spares-mutants: $(PNR_DIR)/spares.rpt $(PNR_DIR)/6_place.def scripts/spare_table.py
	@mkdir -p $(PNR_DIR)/mutants
	@grep -v '^#' tests/cases/spare_mutations.txt | while IFS=$$'\t' read -r expected expression; do \
	  perl -0pe "$$expression" $(PNR_DIR)/6_place.def > $(PNR_DIR)/mutants/spares.def; \
	  if cmp -s $(PNR_DIR)/6_place.def $(PNR_DIR)/mutants/spares.def; then echo "mutation changed nothing: $$expected"; exit 1; fi; \
	  if $(SPARE_TABLE) $(PNR_DIR)/mutants/spares.def --lef $(CELL_LEF) --output $(PNR_DIR)/mutants/spares.csv \
	    > /dev/null 2> $(PNR_DIR)/mutants/spares.log; then echo "passed a broken DEF: $$expected"; exit 1; fi; \
	  grep -F "$$expected" $(PNR_DIR)/mutants/spares.log || { echo "missed: $$expected"; cat $(PNR_DIR)/mutants/spares.log; exit 1; }; \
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

# Equivalence of the last netlist through placement against the RTL
include tools/equiv.mk

# Register bank loads and clock gate activity at the workload, in the RTL and in the routed netlist. The bank gates'
# check leaves out the five unit gates, and exempts the command FIFO's word gates, which open on wr_ready so that
# the cmd_valid port stays off their latches (specification, section Clock gates). Its broken copy holds the scratch
# register's gate open.
ACTIVITY_UNIT_GATES := u_acq/u_clock_gate gen_channel[0].u_channel/u_gate gen_channel[0].u_channel/u_cic/u_comb_gate \
  gen_channel[0].u_channel/u_snr/u_snr_gate u_loop/u_gate
ACTIVITY_GATE_EXEMPT := 'u_cmd_fifo/gen_word\[[0-7]\]\.u_store_gate'
ACTIVITY_GATE_MUTANT_FILE := rtl/cfg_regs.sv
ACTIVITY_GATE_MUTANT_GATE := u_cfg/u_scratch_gate
ACTIVITY_GATE_MUTANT_EXPRESSION := s/\.enable\(scratch_open\)/.enable(1\x27b1)/
include tools/activity.mk

# The model writes every bench run again, in a copy of its own, and each must equal the committed one byte for byte;
# every committed run must be written
CASES_DIR := build/cases
.PHONY: cases
cases:
	rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR)/tests/cases
	cp -r model $(CASES_DIR)/
	python3 $(CASES_DIR)/model/gen_cases.py > $(CASES_DIR)/gen_cases.log
	@for case in $(CASES_DIR)/tests/cases/*; do \
	  name=$$(basename $$case); \
	  diff -r $$case tests/cases/$$name > /dev/null || { echo "$$name: the model does not repeat tests/cases/$$name"; exit 1; }; \
	  echo "$$name: equal to tests/cases/$$name"; \
	done
	@for case in tests/cases/*/if.hex; do \
	  name=$$(basename $$(dirname $$case)); \
	  test -d $(CASES_DIR)/tests/cases/$$name || { echo "$$name: the model does not write it"; exit 1; }; \
	done

# Checks of every landing, as continuous integration runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Whole runs from the layout to GDS and the hand-off views, through the sign-off command, to the project's own
# checks. A release applies the release bars, must end in SIGNOFF PASS and writes the release record.
OWN_CHECKS := check check-abstract-mutants check-region-usage-input scan-shift scan-shift-routed scan-shift-mutant xcheck xcheck-mutant \
  xcheck-routed xcheck-routed-mutant \
  gate-activity gate-activity-mutant
RELEASE_DIR := build/release

# $(1): the run's folder under build/signoff, $(2): sign-off options, $(3): the verdicts that pass
define whole_run
@mkdir -p build/signoff
signoff run signoff/trk_core.toml --out build/signoff/$(1) $(2) | tee build/signoff/$(1).log
@tail -1 build/signoff/$(1).log | grep -Eq '^SIGNOFF ($(3)) ' || { echo "$(1): verdict not SIGNOFF $(3)"; exit 1; }
$(MAKE) $(OWN_CHECKS)
endef

.PHONY: signoff release
signoff: layout views
	$(call whole_run,trk_core,,PASS|OPEN)

# The kit's density rules on the same GDS, as a record for the chip beside the block's verdict and not part of it:
# the drc check of signoff/trk_core_density.toml. TopMetal2 belongs to the chip, so TM2.c (global TopMetal2
# density) is the chip's rule and stands open on signoff/pending; any other broken rule fails. The record script
# is then seen to fail on two bad inputs: TM2.c not named as the chip's, and a deck log without its density table.
DENSITY_RUN := build/signoff/density
CHIP_DENSITY_RULES := TM2.c
.PHONY: density
density: layout
	@mkdir -p build/signoff
	signoff run signoff/trk_core_density.toml --only drc --out $(DENSITY_RUN) | tee $(DENSITY_RUN).log
	@tail -1 $(DENSITY_RUN).log | grep -Eq '^SIGNOFF (PASS|PARTIAL) ' || { echo "density: verdict not SIGNOFF PARTIAL"; exit 1; }
	python3 scripts/density_record.py $(DENSITY_RUN) $(addprefix --chip ,$(CHIP_DENSITY_RULES)) \
	  --output $(DENSITY_RUN).rst
	@! python3 scripts/density_record.py $(DENSITY_RUN) > /dev/null 2>&1 || \
	  { echo "density record passed with no rule named as the chip's"; exit 1; }
	@rm -rf $(DENSITY_RUN)_bad && mkdir -p $(DENSITY_RUN)_bad/drc && cp $(DENSITY_RUN)/report.json $(DENSITY_RUN)_bad/ && \
	  cp $(DENSITY_RUN)/drc/density.lyrdb $(DENSITY_RUN)_bad/drc/ && \
	  sed '/Density %/d' $(DENSITY_RUN)/drc/density.log > $(DENSITY_RUN)_bad/drc/density.log && \
	  ! python3 scripts/density_record.py $(DENSITY_RUN)_bad $(addprefix --chip ,$(CHIP_DENSITY_RULES)) \
	    > /dev/null 2>&1 || { echo "density record passed on a log without its density table"; exit 1; }
	@echo "density record: refused both bad inputs"

# The GDS must repeat byte for byte from the same DEF, so that its SHA-256 names the layout: a second stream and
# fill of the final DEF in a folder of its own, compared record by record with the hand-off GDS
REPEAT_DIR := build/pnr/repeat
.PHONY: gds-repeat
gds-repeat: $(PNR_DIR)/final.gds
	@rm -rf $(REPEAT_DIR) && mkdir -p $(REPEAT_DIR)
	$(GDS_MERGE) flow/gds.py $(PNR_DIR)/final.def $(REPEAT_DIR)/final_cells.gds > $(REPEAT_DIR)/gds.log 2>&1 || { tail -20 $(REPEAT_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/metal_fill.py --threads $(FILL_THREADS) --layers $(FILL_LAYERS) $(REPEAT_DIR)/final_cells.gds \
	  $(REPEAT_DIR)/final.gds > $(REPEAT_DIR)/metal_fill.log 2>&1 || { tail -20 $(REPEAT_DIR)/metal_fill.log; exit 1; }
	python3 scripts/gds_diff.py $(PNR_DIR)/final_cells.gds $(REPEAT_DIR)/final_cells.gds
	python3 scripts/gds_diff.py $(PNR_DIR)/final.gds $(REPEAT_DIR)/final.gds

# The release goes on to the own checks, the density record and its own record whatever the verdict, and the
# record then fails on any verdict but SIGNOFF PASS. The verdict is the block's; the density record stands beside it.
release: layout views
	@mkdir -p build/signoff $(RELEASE_DIR)
	signoff run signoff/trk_core.toml --out build/signoff/release --release | tee build/signoff/release.log || true
	$(MAKE) $(OWN_CHECKS)
	$(MAKE) density gds-repeat gds-layers-check
	python3 scripts/release_record.py --release --density $(DENSITY_RUN).rst --output $(RELEASE_DIR)/record.rst \
	  build/signoff/release/report.json

# Stages of a later metal-only change, and the layer comparison that every release runs on its own GDS
include flow/metal_change.mk
