# Stages of a metal-only change on this release's routed database (specification, section Metal-only change)
#
# A change names its gate-level patch in CHANGE_PATCH (INSTANCE PIN NET lines, wired from the spare cells) and the
# masks it may redraw in CHANGE_LAYERS. The patch is applied to the database of the fill stage, the changed nets are
# routed on the layers of CHANGE_ROUTE_LAYERS with every other wire held, their wires go into the patched database,
# the fill is drawn anew on the changed metals and taken from the release's GDS on every other fill layer, and the
# two streams are compared layer by layer. The change writes its own sign-off configuration with a [frozen] table
# that starts from this release's DEF. Nothing on main names a patch, so these rules run only for a change;
# `make gds-layers-check` runs the layer comparison and its broken copy on the release's own GDS in every release.

CHANGE_DIR := build/change
CHANGE_PNR := $(CHANGE_DIR)/pnr
CHANGE_LAYERS ?= Metal1,Via1,Metal2,Via2,Metal3
CHANGE_FILL_LAYERS ?= Metal1,Metal2,Metal3
CHANGE_KEPT_FILL ?= Activ,Metal4,Metal5,TopMetal1
CHANGE_ENV = ECO_DIR=$(CHANGE_PNR) ECO_PATCH=$(CHANGE_PATCH)

.PHONY: change gds-layers-check

define change_stage
@test -n "$(CHANGE_PATCH)" || { echo "a metal-only change needs CHANGE_PATCH"; exit 1; }
@mkdir -p $(CHANGE_PNR)
@start=$$(date +%s); \
$(CHANGE_ENV) $(PNR) flow/$(1).tcl > $(CHANGE_PNR)/$(1).log 2>&1 || { tail -30 $(CHANGE_PNR)/$(1).log; exit 1; }; \
echo "$(1): $$(( $$(date +%s) - start )) s, log in $(CHANGE_PNR)/$(1).log"
endef

# The patch on the fill stage's database
$(CHANGE_PNR)/patch.hash: flow/metal_eco.tcl $(SETTINGS) $(CHANGE_PATCH) $(PNR_DIR)/10_fill.odb FORCE
	$(input_hash)
$(CHANGE_PNR)/11_patched.odb $(CHANGE_PNR)/11_patched.def $(CHANGE_PNR)/11_eco_nets.txt &: $(CHANGE_PNR)/patch.hash
	$(call change_stage,metal_eco)
	@grep '^Patch:' $(CHANGE_PNR)/metal_eco.log

# The held-net route: the changed nets alone, every other wire held
$(CHANGE_PNR)/route.hash: flow/eco_route.tcl $(SETTINGS) $(CHANGE_PNR)/11_patched.def $(CHANGE_PNR)/11_eco_nets.txt FORCE
	$(input_hash)
$(CHANGE_PNR)/11_eco_routed.def $(CHANGE_PNR)/11_eco_released.txt &: $(CHANGE_PNR)/route.hash
	$(call change_stage,eco_route)
	@grep -E '^(Held|Round|Nets let go)' $(CHANGE_PNR)/eco_route.log

# The routed nets' wires into the patched database; then every net of its DEF is either the release's or routed
$(CHANGE_PNR)/wires.hash: flow/eco_wires.tcl scripts/eco_nets.py $(CHANGE_PNR)/11_patched.odb $(CHANGE_PNR)/11_eco_routed.def \
                          $(CHANGE_PNR)/11_eco_released.txt FORCE
	$(input_hash)
$(CHANGE_PNR)/11_eco.odb $(CHANGE_PNR)/11_eco.def &: $(CHANGE_PNR)/wires.hash
	$(call change_stage,eco_wires)
	@grep '^Wires' $(CHANGE_PNR)/eco_wires.log
	python3 scripts/eco_nets.py $(PNR_DIR)/final.def $(CHANGE_PNR)/11_eco_routed.def $(CHANGE_PNR)/11_eco.def \
	  --nets $(CHANGE_PNR)/11_eco_nets.txt $(CHANGE_PNR)/11_eco_released.txt

$(CHANGE_PNR)/final.hash: flow/eco_final.tcl $(BACK_END) $(CHANGE_PNR)/11_eco.odb FORCE
	$(input_hash)
$(CHANGE_PNR)/final.def $(CHANGE_PNR)/final.v $(CHANGE_PNR)/final_func.sdc $(CHANGE_PNR)/final_shift.sdc &: $(CHANGE_PNR)/final.hash
	$(call change_stage,eco_final)
	@cat $(CHANGE_PNR)/final_timing.summary $(CHANGE_PNR)/final_clock.rpt

# The fill drawn anew on the changed metals, and the release's fill on every other fill layer
$(CHANGE_PNR)/final_cells.gds: $(CHANGE_PNR)/final.def flow/gds.py
	$(GDS_MERGE) flow/gds.py $< $@ > $(CHANGE_PNR)/gds.log 2>&1 || { tail -20 $(CHANGE_PNR)/gds.log; exit 1; }
	@tail -3 $(CHANGE_PNR)/gds.log

$(CHANGE_PNR)/final.gds: $(CHANGE_PNR)/final_cells.gds $(PNR_DIR)/final.gds scripts/metal_fill.py scripts/eco_fill.py
	$(PYTHON_EXE) scripts/metal_fill.py --threads $(FILL_THREADS) --layers $(CHANGE_FILL_LAYERS) $< $(CHANGE_PNR)/lower_fill.gds \
	  > $(CHANGE_PNR)/metal_fill.log 2>&1 || { tail -20 $(CHANGE_PNR)/metal_fill.log; exit 1; }
	@tail -6 $(CHANGE_PNR)/metal_fill.log
	$(PYTHON_EXE) scripts/eco_fill.py --release $(PNR_DIR)/final.gds --layers $(CHANGE_KEPT_FILL) $(CHANGE_PNR)/lower_fill.gds $@

# The masks that changed against the release's GDS
$(CHANGE_DIR)/gds_layers.txt: scripts/gds_layers.py $(PNR_DIR)/final.gds $(CHANGE_PNR)/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(PNR_DIR)/final.gds $(CHANGE_PNR)/final.gds --may-change $(CHANGE_LAYERS) --output $@

change: $(CHANGE_PNR)/final.gds $(CHANGE_DIR)/gds_layers.txt $(CHANGE_DIR)/trk_core_spares.csv

# The layer comparison on the release's own GDS: a stream against itself changes no mask, and the same stream with
# one Activ box more must fail
gds-layers-check: $(PNR_DIR)/final.gds scripts/gds_layers.py
	@mkdir -p $(CHANGE_DIR)
	$(PYTHON_EXE) scripts/gds_layers.py $< $< --may-change $(CHANGE_LAYERS) --output $(CHANGE_DIR)/gds_layers_self.txt
	@if $(PYTHON_EXE) scripts/gds_layers.py $< $< --may-change $(CHANGE_LAYERS) --damage Activ \
	  > $(CHANGE_DIR)/gds_layers_mutant.txt; then echo "the layer check passed a GDS with an Activ box more"; exit 1; fi
	@grep -E '^FAIL Activ' $(CHANGE_DIR)/gds_layers_mutant.txt

# The spare table with the spares that the patch used
$(CHANGE_DIR)/trk_core_spares.csv: scripts/eco_spares.py $(VIEWS_DIR)/trk_core_spares.csv $(CHANGE_PATCH) $(CHANGE_PNR)/final.def
	python3 scripts/eco_spares.py $(VIEWS_DIR)/trk_core_spares.csv $(CHANGE_PATCH) $(CHANGE_PNR)/final.def --output $@
