# sfb from RTL to layout, and its checks

DESIGN := sfb
# Layout results repeat exactly at a fixed thread count; the recorded sign-off run used 10.
THREADS ?= 10
BUILD := build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_MBIST := constraints/mbist.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

SYN_TOP := sfb
SYN_PARAMETERS := DCT_LANES=8
SYN_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SYN_SDC := $(SDC)
SYN_DIR := $(BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/sfb_synth.v
NETLIST ?= $(SYN_NETLIST)

OUT_DIR := $(BUILD)/layout
LAYOUT_STAGES := floorplan grid place cts route eco final
STAGE_SCRIPTS := $(foreach stage,$(LAYOUT_STAGES),flow/$(stage).tcl)
FLOW_SHARED := $(filter-out $(STAGE_SCRIPTS) flow/views.tcl flow/sdc_views.tcl,$(sort $(wildcard flow/*.tcl)))

EQUIV_DIR := $(BUILD)/equivalence
SIGNOFF_CONFIG := signoff/sfb.toml
BENCH_CHECKS := lock,design,bench,coverage,mutants

.DEFAULT_GOAL := all

include tools/tools.mk

export PDK_ROOT FLOW_HOME PYTHON_EXE LAYOUT_TOOL DESIGN THREADS NETLIST SYN_NETLIST SDC SDC_SHIFT SDC_MBIST OUT_DIR SYN_TOP SYN_PARAMETERS SYN_MACROS SYN_SDC SYN_DIR SYN_EFFORT
export SYN_RTL = $(RTL)

.PHONY: check-bad all syn floorplan grid place cts route eco final gds image image-congestion density spine-crossings views check-views handoff handoff-2.1 handoff-2.0 handoff-1.3 handoff-1.2 handoff-1.1 handoff-1.0 equivalence bench signoff-early check-floorplan ci signoff clean FORCE

all: gds

# A stamp is rewritten only when the contents of its inputs or its settings change, so that a
# stage reruns on a real change and never on a touched file alone.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@for file in $(2); do test -f $$file || { echo "missing input $$file" >&2; exit 1; }; done
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# Synthesis
syn: $(SYN_NETLIST)

$(SYN_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(RTL) $(SDC_FILES) tools/synth.tcl,$(SYN_VERSION) $(SYN_TOP) $(SYN_PARAMETERS) $(SYN_EFFORT) $(SYN_MACROS) $(SYN_SDC))

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha256
	rm -rf $(SYN_DIR)/stages
	$(SYN_RUN) > $(SYN_DIR)/synth.log 2>&1 || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(SYN_DIR)/synth.log || true
	@cat $(SYN_DIR)/cell_count.txt

# Layout stages, each from the database of the one before
# $(call layout_stage,STAGE,INPUT)
define layout_stage
$(1): $(OUT_DIR)/$(1).odb

$(OUT_DIR)/$(1).inputs.sha256: $(2) FORCE
	$$(call content_stamp,$$@,$(2) flow/$(1).tcl $(FLOW_SHARED) $(SDC_FILES),$(LAYOUT_VERSION) $(SYN_PARAMETERS))

$(OUT_DIR)/$(1).odb: $(OUT_DIR)/$(1).inputs.sha256
	$$(call LAYOUT_RUN,flow/$(1).tcl,$(OUT_DIR)/$(1).log,$(OUT_DIR)/$(1).run.json) > /dev/null || { tail -30 $(OUT_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(NETLIST)))
$(eval $(call layout_stage,grid,$(OUT_DIR)/floorplan.odb))
$(eval $(call layout_stage,place,$(OUT_DIR)/grid.odb))
$(eval $(call layout_stage,cts,$(OUT_DIR)/place.odb))
$(eval $(call layout_stage,route,$(OUT_DIR)/cts.odb))
$(eval $(call layout_stage,eco,$(OUT_DIR)/route.odb))
$(eval $(call layout_stage,final,$(OUT_DIR)/eco.odb))

gds: $(OUT_DIR)/sfb.gds

$(OUT_DIR)/sfb.gds: $(OUT_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(OUT_DIR)/final.def --out $@

# Hand-off views, each corner's Liberty from a session that loads that corner alone, and each mode's
# constraints from a session that reads that mode alone
VIEW_MODES := func shift mbist
views: $(OUT_DIR)/views/sfb_slow.lib $(OUT_DIR)/views/sfb_fast.lib $(foreach mode,$(VIEW_MODES),$(OUT_DIR)/views/sfb_$(mode).sdc)

$(OUT_DIR)/views/sfb_slow.lib $(OUT_DIR)/views/sfb_fast.lib: $(OUT_DIR)/views/sfb_%.lib: $(OUT_DIR)/final.odb flow/views.tcl flow/settings.tcl flow/stages.tcl
	CORNER=$* $(call LAYOUT_VIEWS_RUN,flow/views.tcl,$(OUT_DIR)/views_$*.log) > /dev/null || { tail -20 $(OUT_DIR)/views_$*.log; exit 1; }

$(foreach mode,$(VIEW_MODES),$(OUT_DIR)/views/sfb_$(mode).sdc): $(OUT_DIR)/views/sfb_%.sdc: $(OUT_DIR)/final.odb flow/sdc_views.tcl $(SDC_FILES)
	MODE=$* $(call LAYOUT_VIEWS_RUN,flow/sdc_views.tcl,$(OUT_DIR)/views_sdc_$*.log) > /dev/null || { tail -20 $(OUT_DIR)/views_sdc_$*.log; exit 1; }

# The set for the chip: GDS, LEF, Liberty, netlist, parasitics, constraints, and per-tap currents from sign-off.
# handoff gives revision 3.0, handoff-2.1 revision 2.1 and handoff-2.0 revision 2.0, each with its spare cell table
# and decap figures;
# handoff-1.3 gives revision 1.3 with the spare cell table, the used cells marked, and the changed masks; handoff-1.2,
# handoff-1.1 and handoff-1.0 the earlier sets.
# $(call handoff_set,LAYOUT,CHECKS,FOLDER)
define handoff_set
	rm -rf $(3)
	mkdir -p $(3)
	cp $(1)/sfb.gds $(1)/views/sfb.lef $(1)/views/sfb.v $(3)/
	cp $(1)/views/sfb_slow.lib $(1)/views/sfb_fast.lib $(1)/views/sfb_slow.spef $(1)/views/sfb_fast.spef $(3)/
	cp $(foreach mode,$(VIEW_MODES),$(1)/views/sfb_$(mode).sdc) $(3)/
	for file in taps rails layers; do test -f $(2)/grid_current/$$file.csv || { echo "no grid currents in $(2): run make signoff first" >&2; exit 1; }; done
	cp $(2)/grid_current/taps.csv $(3)/sfb_tap_currents.csv
	cp $(2)/grid_current/rails.csv $(3)/sfb_rail_currents.csv
	cp $(2)/grid_current/layers.csv $(3)/sfb_grid_density.csv
endef

handoff: rev3_0-gds rev3_0-views
	$(call handoff_set,$(R30_OUT),$(BUILD)/checks/rev3_0,$(BUILD)/handoff)
	test -f $(BUILD)/checks/rev3_0/check_decap_fill.log || { echo "no decap figures in $(BUILD)/checks/rev3_0: run make signoff first" >&2; exit 1; }
	grep -E "^(FIGURE decap_|PASS decap)" $(BUILD)/checks/rev3_0/check_decap_fill.log > $(BUILD)/handoff/sfb_decap.txt
	python3 scripts/layout_tables.py --def $(R30_OUT)/final.def --spares $(BUILD)/handoff/sfb_spare_cells.csv

handoff-2.1: rev2_1-gds rev2_1-views
	$(call handoff_set,$(R21_OUT),$(BUILD)/checks/rev2_1,$(BUILD)/handoff_2_1)
	test -f $(BUILD)/checks/rev2_1/check_decap_fill.log || { echo "no decap figures in $(BUILD)/checks/rev2_1: run make signoff first" >&2; exit 1; }
	grep -E "^(FIGURE decap_|PASS decap)" $(BUILD)/checks/rev2_1/check_decap_fill.log > $(BUILD)/handoff_2_1/sfb_decap.txt
	python3 scripts/layout_tables.py --def $(R21_OUT)/final.def --spares $(BUILD)/handoff_2_1/sfb_spare_cells.csv

handoff-2.0: rev2_0-gds rev2_0-views
	$(call handoff_set,$(R20_OUT),$(BUILD)/checks/rev2_0,$(BUILD)/handoff_2_0)
	test -f $(BUILD)/checks/rev2_0/check_decap_fill.log || { echo "no decap figures in $(BUILD)/checks/rev2_0: run make signoff first" >&2; exit 1; }
	grep -E "^(FIGURE decap_|PASS decap)" $(BUILD)/checks/rev2_0/check_decap_fill.log > $(BUILD)/handoff_2_0/sfb_decap.txt
	python3 scripts/layout_tables.py --def $(R20_OUT)/final.def --spares $(BUILD)/handoff_2_0/sfb_spare_cells.csv

handoff-1.3: rev1_3-gds rev1_3-views spare-decap
	$(call handoff_set,$(R13_OUT),$(BUILD)/checks/rev1_3,$(BUILD)/handoff_1_3)
	for file in spare_cells.csv gds_layers/changed_layers.txt; do test -f $(BUILD)/checks/rev1_3/$$file || { echo "no $$file in $(BUILD)/checks/rev1_3: run make signoff first" >&2; exit 1; }; done
	cp $(BUILD)/checks/rev1_3/spare_cells.csv $(BUILD)/handoff_1_3/sfb_spare_cells.csv
	cp $(BUILD)/checks/rev1_3/gds_layers/changed_layers.txt $(BUILD)/handoff_1_3/sfb_changed_masks.txt
	python3 eco/rev1_3/spares_left.py --spares $(BUILD)/checks/rev1_3/spare_cells.csv --regions $(SPARE_OUT)/decap_regions.csv \
	  --out $(BUILD)/handoff_1_3/sfb_spares_left.csv

handoff-1.2: spare-gds spare-views spare-decap
	$(call handoff_set,$(SPARE_OUT),$(BUILD)/checks/spare,$(BUILD)/handoff_1_2)
	cp $(SPARE_OUT)/spare_cells.csv $(BUILD)/handoff_1_2/sfb_spare_cells.csv
	cp $(SPARE_OUT)/spare_reach.csv $(BUILD)/handoff_1_2/sfb_spare_reach.csv
	cp $(SPARE_OUT)/decap_regions.csv $(BUILD)/handoff_1_2/sfb_decap.csv

handoff-1.1: eco-gds eco-views
	$(call handoff_set,$(ECO_OUT),$(BUILD)/checks/eco,$(BUILD)/handoff_1_1)

handoff-1.0: gds views
	$(call handoff_set,$(OUT_DIR),$(BUILD)/checks,$(BUILD)/handoff_1_0)

# Pictures: the final layout by unit, and the placement with the gcells that the global route leaves over the kept
# capacity after the congestion ECO
image: $(OUT_DIR)/final.odb
	$(PYTHON_EXE) scripts/layout_picture.py --def $(OUT_DIR)/final.def --out $(OUT_DIR)/final_units.png

image-congestion: $(OUT_DIR)/route.odb
	$(PYTHON_EXE) scripts/layout_picture.py --def $(OUT_DIR)/place.def --congestion $(OUT_DIR)/route_congestion_final.rpt \
	  --out $(OUT_DIR)/place_congestion.png

# Metal density per layer of the merged GDS, for the chip's fill
density: $(OUT_DIR)/sfb.gds
	$(PYTHON_EXE) scripts/metal_density.py --gds $<

# Hand-off views against the layout and each other
check-views: views gds
	$(PYTHON_EXE) scripts/check_views.py

# Nets across the spine by unit, on the placed DEF
spine-crossings: $(OUT_DIR)/place.odb
	$(PYTHON_EXE) scripts/spine_crossings.py --def $(OUT_DIR)/place.def

# Checks
$(OUT_DIR)/place.v: $(OUT_DIR)/place.odb
	$(call NETLIST_RUN,$<,$@,$(OUT_DIR)/place_netlist.log) > /dev/null

equivalence: $(OUT_DIR)/place.v $(SYN_NETLIST)
	$(call EQUIV_RUN,$(EQUIV_DIR)/place,$<)

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

signoff-early: $(OUT_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(OUT_DIR)/place.def

check-floorplan: $(OUT_DIR)/place.odb
	python3 scripts/check_floorplan.py $(OUT_DIR)/place.def

# Each own check on the input that it must fail on, after make signoff (some inputs derive from its layouts)
check-bad:
	scripts/signoff_checks --bad

CI_STEPS := bench place equivalence signoff-early check-floorplan eco-bench spare-lock rev1_3-bench rev2_0-ci rev2_1-ci \
  rev3_0-ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 1.0, the ECO of revision 1.1 on it, that of revision 1.2 on revision 1.1, that of revision 1.3 on revision 1.2,
# and revisions 2.0, 2.1 and 3.0, each through the command and then the project's own checks, whatever the verdicts, and
# the GDS of releases 1.0 to 2.1 against their released hashes (signoff/release_gds.sha256); any failure fails the
# target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS = release:$(SIGNOFF_CONFIG): eco:$(ECO_SIGNOFF_CONFIG):--eco spare:$(SPARE_SIGNOFF_CONFIG):--spare \
  rev13:$(R13_SIGNOFF_CONFIG):--rev1_3 rev20:$(R20_SIGNOFF_CONFIG):--rev2_0 rev21:$(R21_SIGNOFF_CONFIG):--rev2_1 \
  rev30:$(R30_SIGNOFF_CONFIG):--rev3_0
signoff: gds views eco-gds eco-views spare-gds spare-views rev1_3-syn rev1_3-gds rev1_3-views rev2_0-syn rev2_0-gds rev2_0-views \
  rev2_1-syn rev2_1-gds rev2_1-views rev3_0-gds rev3_0-views
	@failed=0; summary=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  name=$${level%%:*}; rest=$${level#*:}; config=$${rest%%:*}; mode=$${rest#*:}; \
	  signoff run $$config -j $(THREADS) $(SIGNOFF_FLAGS); verdict=$$?; scripts/signoff_checks $$mode; own=$$?; \
	  summary="$$summary $$name: sign-off exit $$verdict, own checks exit $$own;"; \
	  test $$verdict -eq 0 -a $$own -eq 0 || failed=1; \
	done; \
	sha256sum --check signoff/release_gds.sha256; gds=$$?; \
	echo "$$summary release GDS check exit $$gds"; \
	test $$failed -eq 0 -a $$gds -eq 0

clean:
	rm -rf $(SYN_DIR) $(OUT_DIR) $(EQUIV_DIR) $(BUILD)/signoff $(BUILD)/eco $(BUILD)/spare $(BUILD)/rev1_3 $(BUILD)/rev2_0 $(BUILD)/rev2_1 \
  $(BUILD)/rev3_0

include eco/eco.mk
include eco/decap_spare.mk
include eco/rev1_3/rev1_3.mk
include rev2_0/rev2_0.mk
include rev2_0/measure.mk
include rev2_1/rev2_1.mk
include rev2_1/checks.mk
include rev3_0/rev3_0.mk

FORCE:

.DELETE_ON_ERROR:
