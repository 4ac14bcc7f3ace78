# Release 1.3.1: the clipping status, as a metal-only change on release 1.3's routed database
#
# Release 1.3's sources and scripts build its database as before. The change's RTL, model and bench run are the
# numbered patches in eco/, applied to a copy of the project, which synthesizes the patched RTL for sign-off's
# equivalence check. The gate-level patch eco/clip_status.eco wires the change from release 1.3's spare cells on
# the routed database, and the changed nets are routed on Metal1 to Metal3 alone, with every other wire held.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_VIEWS := $(ECO_DIR)/views
ECO_PATCHES := $(sort $(wildcard eco/[0-9]*.patch))
ECO_NETLIST_PATCH := eco/clip_status.eco
ECO_COPIED := Makefile design.json constraints doc eco flow model rtl scripts signoff tb tests tools views
ECO_ENV := ECO_DIR=$(ECO_PNR) ECO_PATCH=$(ECO_NETLIST_PATCH)

# Masks that the change may redraw; the base layers and the metals above Metal3 are release 1.3's. The fill is
# drawn anew on the changed metals and taken from release 1.3 on every other fill layer.
ECO_LAYERS := Metal1,Via1,Metal2,Via2,Metal3
ECO_FILL_LAYERS := Metal1,Metal2,Metal3
ECO_KEPT_FILL := Activ,Metal4,Metal5,TopMetal1

.PHONY: eco eco-src eco-cases eco-views eco-gds-layers eco-gds-layers-mutant eco-signoff eco-release eco-base

# The patched copy. It is made anew when the patches or the files that they or synthesis read change, and keeps
# its own build folder, whose stages redo what their inputs' content asks for.
ECO_COPY_INPUTS := Makefile design.json constraints doc flow model rtl tb tests tools
eco-src: $(ECO_SRC)/.patched

$(ECO_DIR)/src.hash: $(ECO_PATCHES) $(shell find $(ECO_COPY_INPUTS) -type f 2>/dev/null) FORCE
	$(input_hash)

$(ECO_SRC)/.patched: $(ECO_DIR)/src.hash
	rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_DIR)/src.new
	@for patch in $(ECO_PATCHES); do echo "patch $$patch"; patch -s -p1 -d $(ECO_DIR)/src.new < $$patch || exit 1; done
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar -cf - -C $(ECO_DIR)/src.new . | tar -xf - -C $(ECO_SRC)
	rm -rf $(ECO_DIR)/src.new
	touch $@

$(ECO_SRC)/build/synth/trk_core.v: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) synth

$(ECO_DIR)/design.json: $(ECO_SRC)/.patched scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SRC) --output $@

# The patched model writes every bench case again: release 1.3's ten byte for byte as the locked copies hold them,
# and the new run as the patch holds it
eco-cases: $(ECO_SRC)/.patched
	rm -rf $(ECO_DIR)/cases && mkdir -p $(ECO_DIR)/cases/tests/cases
	cp -r $(ECO_SRC)/model $(ECO_DIR)/cases/
	python3 $(ECO_DIR)/cases/model/gen_cases.py > $(ECO_DIR)/cases/gen_cases.log
	@for case in $(ECO_DIR)/cases/tests/cases/*; do \
	  name=$$(basename $$case); \
	  if [ -d tests/cases/$$name ]; then reference=tests/cases/$$name; else reference=$(ECO_SRC)/tests/cases/$$name; fi; \
	  diff -r $$case $$reference > /dev/null || { echo "$$name: the patched model does not repeat $$reference"; exit 1; }; \
	  echo "$$name: equal to $$reference"; \
	done
	@for case in tests/cases/*/if.hex $(ECO_SRC)/tests/cases/*/if.hex; do \
	  name=$$(basename $$(dirname $$case)); \
	  test -d $(ECO_DIR)/cases/tests/cases/$$name || { echo "$$name: the patched model does not write it"; exit 1; }; \
	done

# The layout of the change, stage by stage
define eco_stage
@mkdir -p $(ECO_PNR)
@start=$$(date +%s); \
$(ECO_ENV) $(PNR) flow/$(1).tcl > $(ECO_PNR)/$(1).log 2>&1 || { tail -30 $(ECO_PNR)/$(1).log; exit 1; }; \
echo "$(1): $$(( $$(date +%s) - start )) s, log in $(ECO_PNR)/$(1).log"
endef

$(ECO_PNR)/patch.hash: flow/metal_eco.tcl $(SETTINGS) $(ECO_NETLIST_PATCH) $(PNR_DIR)/10_fill.odb FORCE
	$(input_hash)
$(ECO_PNR)/11_patched.odb $(ECO_PNR)/11_patched.def $(ECO_PNR)/11_eco_nets.txt &: $(ECO_PNR)/patch.hash
	$(call eco_stage,metal_eco)
	@grep '^Patch:' $(ECO_PNR)/metal_eco.log

$(ECO_PNR)/route.hash: flow/eco_route.tcl $(SETTINGS) $(ECO_PNR)/11_patched.def $(ECO_PNR)/11_eco_nets.txt FORCE
	$(input_hash)
$(ECO_PNR)/11_eco_routed.def $(ECO_PNR)/11_eco_released.txt &: $(ECO_PNR)/route.hash
	$(call eco_stage,eco_route)
	@grep -E '^(Held|Round|Nets let go)' $(ECO_PNR)/eco_route.log

# The routed nets' wires into the patched database; then every net of its DEF is either release 1.3's or routed
$(ECO_PNR)/wires.hash: flow/eco_wires.tcl scripts/eco_nets.py $(ECO_PNR)/11_patched.odb $(ECO_PNR)/11_eco_routed.def \
                       $(ECO_PNR)/11_eco_released.txt FORCE
	$(input_hash)
$(ECO_PNR)/11_eco.odb $(ECO_PNR)/11_eco.def &: $(ECO_PNR)/wires.hash
	$(call eco_stage,eco_wires)
	@grep '^Wires' $(ECO_PNR)/eco_wires.log
	python3 scripts/eco_nets.py $(PNR_DIR)/final.def $(ECO_PNR)/11_eco_routed.def $(ECO_PNR)/11_eco.def \
	  --nets $(ECO_PNR)/11_eco_nets.txt $(ECO_PNR)/11_eco_released.txt

$(ECO_PNR)/final.hash: flow/eco_final.tcl $(BACK_END) $(ECO_PNR)/11_eco.odb FORCE
	$(input_hash)
$(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final_func.sdc $(ECO_PNR)/final_shift.sdc &: $(ECO_PNR)/final.hash
	$(call eco_stage,eco_final)
	@cat $(ECO_PNR)/final_timing.summary $(ECO_PNR)/final_clock.rpt

$(ECO_PNR)/final_cells.gds: $(ECO_PNR)/final.def flow/gds.py
	$(GDS_MERGE) flow/gds.py $< $@ > $(ECO_PNR)/gds.log 2>&1 || { tail -20 $(ECO_PNR)/gds.log; exit 1; }
	@tail -3 $(ECO_PNR)/gds.log

$(ECO_PNR)/final.gds: $(ECO_PNR)/final_cells.gds $(PNR_DIR)/final.gds scripts/metal_fill.py scripts/eco_fill.py
	$(PYTHON_EXE) scripts/metal_fill.py --threads $(FILL_THREADS) --layers $(ECO_FILL_LAYERS) $< $(ECO_PNR)/lower_fill.gds \
	  > $(ECO_PNR)/metal_fill.log 2>&1 || { tail -20 $(ECO_PNR)/metal_fill.log; exit 1; }
	@tail -6 $(ECO_PNR)/metal_fill.log
	$(PYTHON_EXE) scripts/eco_fill.py --release $(PNR_DIR)/final.gds --layers $(ECO_KEPT_FILL) $(ECO_PNR)/lower_fill.gds $@

# The masks that changed against release 1.3's GDS; the check is then seen to fail on a copy with one Activ box more
eco-gds-layers: $(ECO_DIR)/gds_layers.txt

$(ECO_DIR)/gds_layers.txt: scripts/gds_layers.py $(PNR_DIR)/final.gds $(ECO_PNR)/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(PNR_DIR)/final.gds $(ECO_PNR)/final.gds --may-change $(ECO_LAYERS) --output $@

eco-gds-layers-mutant: $(ECO_PNR)/final.gds
	@if $(PYTHON_EXE) scripts/gds_layers.py $(PNR_DIR)/final.gds $(ECO_PNR)/final.gds --may-change $(ECO_LAYERS) \
	  --damage Activ > $(ECO_DIR)/gds_layers_mutant.txt; then echo "the layer check passed a GDS with an Activ box more"; exit 1; fi
	@grep -E '^FAIL Activ' $(ECO_DIR)/gds_layers_mutant.txt

# The hand-off views of release 1.3.1. The abstract and the models are written by release 1.3's own view script in
# the patched copy, whose build/pnr holds the changed database; sign-off holds them to release 1.3's committed views.
ECO_COPY_PNR := $(ECO_SRC)/build/pnr
ECO_COPY_VIEWS := $(ECO_SRC)/build/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/trk_core,.gds .v _func.sdc _shift.sdc _slow.spef _fast.spef .lef _slow.lib \
  _fast.lib _spares.csv)

eco-views: $(ECO_VIEW_FILES)

$(ECO_COPY_PNR)/.linked: $(ECO_SRC)/.patched $(ECO_PNR)/11_eco.odb $(ECO_PNR)/final.def
	mkdir -p $(ECO_COPY_PNR)
	ln -sfn ../../../pnr/11_eco.odb $(ECO_COPY_PNR)/10_fill.odb
	for file in final.def final.v final_slow.spef final_fast.spef; do ln -sfn ../../../pnr/$$file $(ECO_COPY_PNR)/$$file; done
	ln -sfn ../../../../pnr/scan_chains.rpt $(ECO_COPY_PNR)/scan_chains.rpt
	touch $@

$(ECO_VIEWS)/trk_core.gds: $(ECO_PNR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/trk_core.v: $(ECO_PNR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/trk_core_%.sdc: $(ECO_PNR)/final_%.sdc
	@mkdir -p $(@D)
	cp $< $@
	$(call view_header,#)

$(ECO_VIEWS)/trk_core_%.spef: $(ECO_PNR)/final.def
	@mkdir -p $(@D)
	cp $(ECO_PNR)/final_$*.spef $@

$(ECO_VIEWS)/trk_core_spares.csv: scripts/eco_spares.py $(VIEWS_DIR)/trk_core_spares.csv $(ECO_NETLIST_PATCH) $(ECO_PNR)/final.def
	@mkdir -p $(@D)
	python3 scripts/eco_spares.py $(VIEWS_DIR)/trk_core_spares.csv $(ECO_NETLIST_PATCH) $(ECO_PNR)/final.def --output $@ \
	  | tee $(ECO_VIEWS)/spares_summary.txt

$(ECO_VIEWS)/trk_core.lef: $(ECO_COPY_PNR)/.linked flow/views.tcl
	@mkdir -p $(@D) $(ECO_COPY_VIEWS)
	cd $(ECO_SRC) && VIEW=lef $(PNR) flow/views.tcl > build/views/lef.log 2>&1 || { tail -20 build/views/lef.log; exit 1; }
	cp $(ECO_COPY_VIEWS)/trk_core.lef $@
	$(call view_header,#)

$(ECO_VIEWS)/trk_core_%.lib: $(ECO_COPY_PNR)/.linked $(ECO_PNR)/final_func.sdc flow/views.tcl
	@mkdir -p $(@D) $(ECO_COPY_VIEWS)
	sed '/^set_driving_cell/d' $(ECO_PNR)/final_func.sdc > $(ECO_COPY_VIEWS)/func_model.sdc
	cd $(ECO_SRC) && VIEW=$* $(PNR) flow/views.tcl > build/views/$*.log 2>&1 || { tail -20 build/views/$*.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(ECO_COPY_VIEWS)/$*.log; then echo "$*: constraints name objects that are not there"; exit 1; fi
	cp $(ECO_COPY_VIEWS)/trk_core_$*.lib $@
	$(call view_header,/*, */)
	sed -i '1a /* $(LIB_NOTE) */' $@

# The nets that the patch taps, found by simulating release 1.3's routed netlist against the flattened netlist of
# the patched RTL on the same register values (scripts/eco_taps.py, options in eco/clip_status.taps). The check
# passes when no register's next state differs with the patch, and must see the differences without it. The
# options hold some registers to chosen words, so that the narrow decodes of the change are reached: comb values
# whose shifted value is 32,767 with and without a rounding carry, and command words at and around 0x118.
ECO_TAPS = python3 scripts/eco_taps.py --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --old $(PNR_DIR)/final.v --new $(ECO_DIR)/synth_flat.v @eco/clip_status.taps
ECO_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define eco_flatten_script
read_liberty -lib $(ECO_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
$(foreach macro,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'),read_liberty -lib $(ECO_SRAM_LIB)/$(macro)_typ_1p20V_25C.lib
)read_verilog $(ECO_SRC)/build/synth/trk_core.v
hierarchy -top trk_core
flatten
splitnets -ports
opt_clean -purge
write_verilog -noattr -noexpr $(ECO_DIR)/synth_flat.v
endef

$(ECO_DIR)/synth_flat.v: $(ECO_SRC)/build/synth/trk_core.v
	$(file >$(ECO_DIR)/flatten.ys,$(eco_flatten_script))
	yosys -q -s $(ECO_DIR)/flatten.ys > $(ECO_DIR)/flatten.log 2>&1 || { tail -20 $(ECO_DIR)/flatten.log; exit 1; }

.PHONY: eco-taps
eco-taps: $(ECO_DIR)/synth_flat.v $(PNR_DIR)/final.v $(ECO_NETLIST_PATCH) scripts/eco_taps.py eco/clip_status.taps
	$(ECO_TAPS) --patch $(ECO_NETLIST_PATCH) > $(ECO_DIR)/taps.txt
	@grep -v '^  only old: spare_' $(ECO_DIR)/taps.txt | head -4
	@grep -q '^registers whose next state differs or that are new: 0$$' $(ECO_DIR)/taps.txt || { echo "eco-taps: FAIL"; exit 1; }
	$(ECO_TAPS) > $(ECO_DIR)/taps_unpatched.txt
	@! grep -q '^registers whose next state differs or that are new: 0$$' $(ECO_DIR)/taps_unpatched.txt \
	  || { echo "eco-taps: FAIL, no difference seen without the patch"; exit 1; }
	@grep -A8 '^registers whose next state differs' $(ECO_DIR)/taps_unpatched.txt

# The kit's density rules on release 1.3.1's GDS, as a record beside the change's verdict, as `make density` is for
# release 1.3's: TM2.c is the chip's and stands open on signoff/pending, and any other broken rule fails
ECO_DENSITY_RUN := build/signoff/eco_density
.PHONY: eco-density
eco-density: $(ECO_PNR)/final.gds $(ECO_DIR)/design.json
	@mkdir -p build/signoff
	signoff run signoff/trk_core_eco_density.toml --only drc --out $(ECO_DENSITY_RUN) | tee $(ECO_DENSITY_RUN).log
	@tail -1 $(ECO_DENSITY_RUN).log | grep -Eq '^SIGNOFF (PASS|PARTIAL) ' || { echo "eco density: verdict not SIGNOFF PARTIAL"; exit 1; }
	python3 scripts/density_record.py $(ECO_DENSITY_RUN) $(addprefix --chip ,$(CHIP_DENSITY_RULES)) --output $(ECO_DENSITY_RUN).rst

# The change's picture: its routed nets by layer and the spare groups it used
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/eco.png

$(ECO_DIR)/eco.png: scripts/eco_picture.py $(ECO_PNR)/final.def $(ECO_PNR)/11_eco_nets.txt $(ECO_VIEWS)/trk_core_spares.csv
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_PNR)/final.def $(ECO_PNR)/11_eco_nets.txt $(ECO_VIEWS)/trk_core_spares.csv $@ --width 1000

# Release 1.3's database as this run rebuilt it, against the release's record
eco-base: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	@cd $(PNR_DIR) && sha256sum -c $(CURDIR)/eco/release-1.3.sha256

eco: $(ECO_PNR)/final.gds $(ECO_DIR)/gds_layers.txt eco-views $(ECO_DIR)/design.json $(ECO_SRC)/build/synth/trk_core.v

eco-signoff: eco
	@mkdir -p build/signoff
	signoff run signoff/trk_core_eco.toml --out build/signoff/eco | tee build/signoff/eco.log
	@tail -1 build/signoff/eco.log | grep -Eq '^SIGNOFF (PASS|OPEN) ' || { echo "eco: verdict not SIGNOFF PASS or OPEN"; exit 1; }

# Release 1.3.1: release 1.3's database equal to its record, the change's sign-off at the release bars, the masks
# that changed, and the own checks on the changed netlist
# The scan shift and the four-state check of the changed routed netlist run in the patched copy, on release 1.3's
# chains, which the change keeps
ECO_OWN_CHECKS := scan-shift-routed xcheck-routed xcheck-routed-mutant

.PHONY: eco-own-checks
eco-own-checks: $(ECO_COPY_PNR)/.linked $(PNR_DIR)/scan_chains.rpt
	$(MAKE) -C $(ECO_SRC) -o build/pnr/final.v -o build/pnr/scan_chains.rpt $(ECO_OWN_CHECKS)

eco-release: eco-base eco eco-cases eco-gds-layers-mutant
	@mkdir -p build/signoff $(RELEASE_DIR)
	signoff run signoff/trk_core_eco.toml --out build/signoff/eco_release --release | tee build/signoff/eco_release.log || true
	$(MAKE) eco-own-checks
	python3 scripts/release_record.py --release --config signoff/trk_core_eco.toml --views $(ECO_VIEWS) \
	  --output $(RELEASE_DIR)/record_eco.rst build/signoff/eco_release/report.json
