# Revision 3.0, revision 2.1 in a tall outline, included by the top-level Makefile. The release scripts and those of
# revisions 2.0 and 2.1 stay as they are; revision 3.0 has its own in rev3_0/.

R30_BUILD := $(BUILD)/rev3_0
R30_SIGNOFF_CONFIG := signoff/sfb_3_0.toml

# The revision 2.1 sources with the BIST entry that lets the register transfer in flight finish, the crossings timed
# for hold in shift, and design.json naming this copy
R30_SRC := $(R30_BUILD)/src
R30_PATCHES := rev3_0/bist_entry.patch rev3_0/constraints.patch rev3_0/design.patch
R30_SYN_DIR := $(R30_BUILD)/syn
R30_NETLIST := $(R30_SYN_DIR)/sfb_synth.v
R30_RTL = $(sort $(wildcard $(R30_SRC)/rtl/*.sv))

.PHONY: rev3_0-sources rev3_0-syn rev3_0-bench

rev3_0-sources: $(R30_SRC)/patched.sha256

$(R30_SRC)/inputs.sha256: $(R21_SRC)/patched.sha256 FORCE
	$(call content_stamp,$@,$(R21_SRC)/patched.sha256 $(R30_PATCHES),)

$(R30_SRC)/patched.sha256: $(R30_SRC)/inputs.sha256
	rm -rf $(R30_SRC)/rtl $(R30_SRC)/constraints $(R30_SRC)/design.json
	cp -r $(R21_SRC)/rtl $(R21_SRC)/constraints $(R21_SRC)/design.json $(R30_SRC)/
	for patch in $(R30_PATCHES); do patch -s -p1 -d $(R30_SRC) < $$patch || exit 1; done
	cd $(R30_SRC) && sha256sum $$(find rtl constraints design.json -type f | sort) > patched.sha256

# Lock, design and bench of revision 3.0
rev3_0-bench: rev1_3-sources rev3_0-sources
	signoff run $(R30_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/rev3_0_bench

# Unit bench of the BIST entry on the core side of the register port, in the four-state simulator
.PHONY: rev3_0-unit
rev3_0-unit: rev3_0-sources
	mkdir -p $(R30_BUILD)/unit
	SIM_THREADS=2 tools/sim_four_state.sh $(R30_BUILD)/unit/bist_entry.log sfb_bist_entry_tb -f tests/cases/bist_entry/files.f \
	  || { tail -20 $(R30_BUILD)/unit/bist_entry.log; exit 1; }
	grep -E "^BIST ENTRY PASS" $(R30_BUILD)/unit/bist_entry.log

# The hand-made mutants of revisions 1.1, 1.3 and 2.0, each in a copy of the project with the patches of 2.1 and 3.0,
# through the bench
.PHONY: rev3_0-mutants
rev3_0-mutants:
	scripts/hand_mutants --revision 3.0 -j $(THREADS) --out $(BUILD)/hand_mutants_rev3_0 $(R20_HAND_MUTANTS)

# Synthesis of the revision 3.0 sources with the settings of revision 2.1
rev3_0-syn: $(R30_NETLIST)

$(R30_SYN_DIR)/inputs.sha256: $(R30_SRC)/patched.sha256 FORCE
	$(call content_stamp,$@,$(R30_SRC)/patched.sha256 $(R21_SYN_SCRIPT),$(SYN_VERSION) $(SYN_TOP) $(SYN_PARAMETERS) $(SYN_EFFORT) $(SYN_MACROS) $(R21_GATE_MIN_BITS) $(R21_GATE_MAX_BITS) $(R21_ESTIMATE_FIGURES))

$(R30_NETLIST): $(R30_SYN_DIR)/inputs.sha256
	rm -rf $(R30_SYN_DIR)/stages
	SYN_DIR=$(R30_SYN_DIR) SYN_NETLIST=$@ SYN_SDC=$(R30_SRC)/constraints/func.sdc SYN_RTL="$(R30_RTL)" \
	  SYN_GATE_MIN_BITS=$(R21_GATE_MIN_BITS) SYN_GATE_MAX_BITS=$(R21_GATE_MAX_BITS) SYN_ESTIMATE_FIGURES="$(R21_ESTIMATE_FIGURES)" \
	  $(R30_SYN_RUN) > $(R30_SYN_DIR)/synth.log 2>&1 || { tail -30 $(R30_SYN_DIR)/synth.log; exit 1; }
	@cat $(R30_SYN_DIR)/cell_count.txt

# The plan's unit areas and row crossings, from the floorplan of revision 2.1 (doc/revision_3_0.rst)
.PHONY: rev3_0-plan
rev3_0-plan: $(R21_OUT)/floorplan.odb rev3_0/plan_crossings.py
	mkdir -p $(R30_BUILD)/plan
	python3 rev3_0/plan_crossings.py --def $(R21_OUT)/floorplan.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach size,256x16 256x32 256x64,--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
	  --out $(R30_BUILD)/plan/crossings.txt

# Layout stages, each from the database of the one before. Floorplan, placement, clock tree and routing are revision
# 3.0's own, the grid is the release's and the ECO revision 2.1's.
R30_OUT ?= $(R30_BUILD)/layout
R30_SHARED := rev3_0/flow/settings.tcl $(R21_SHARED)
# Trial settings; the committed values are R30_FLOW_SETTINGS and the defaults of rev3_0/flow/settings.tcl.
# Power recovery stays off: at the clock tree it rebuffered 189 cells (none there in revision 2.1), which count as cells of a
# hold step, and power and cell area keep their margins without it (runs/22_revision_3_0.rst).
R30_FLOW_SETTINGS := RECOVER_POWER=0
R30_SETTINGS ?=
R30_ENV = OUT_DIR=$(R30_OUT) NETLIST=$(R30_NETLIST) SDC=$(R30_SRC)/constraints/func.sdc \
  SDC_SHIFT=$(R30_SRC)/constraints/shift.sdc SDC_MBIST=$(R30_SRC)/constraints/mbist.sdc $(R30_FLOW_SETTINGS) $(R30_SETTINGS)

# $(call r30_stage,STAGE,SCRIPT,INPUT,EXTRA)
define r30_stage
rev3_0-$(1): $(R30_OUT)/$(1).odb

$(R30_OUT)/$(1).inputs.sha256: $(3) FORCE
	$$(call content_stamp,$$@,$(3) $(2) $(4) $(R30_SHARED) $(R30_SRC)/patched.sha256,$(LAYOUT_VERSION) $(R30_FLOW_SETTINGS) $(R30_SETTINGS))

$(R30_OUT)/$(1).odb: $(R30_OUT)/$(1).inputs.sha256
	$(R30_ENV) $$(call LAYOUT_RUN,$(2),$(R30_OUT)/$(1).log,$(R30_OUT)/$(1).run.json) > /dev/null || { tail -30 $(R30_OUT)/$(1).log; exit 1; }
endef

$(eval $(call r30_stage,floorplan,rev3_0/flow/floorplan.tcl,$(R30_NETLIST),rev3_0/spare_plan.py rev2_0/spares.csv))
$(eval $(call r30_stage,grid,flow/grid.tcl,$(R30_OUT)/floorplan.odb))
$(eval $(call r30_stage,place,rev3_0/flow/place.tcl,$(R30_OUT)/grid.odb,rev3_0/flow/link_registers.tcl))
$(eval $(call r30_stage,cts,rev3_0/flow/cts.tcl,$(R30_OUT)/place.odb))
$(eval $(call r30_stage,route,rev3_0/flow/route.tcl,$(R30_OUT)/cts.odb))
$(eval $(call r30_stage,eco,rev2_1/flow/eco.tcl,$(R30_OUT)/route.odb))
$(eval $(call r30_stage,final,flow/final.tcl,$(R30_OUT)/eco.odb))
# Floorplan comparison at global route, from the placed database
$(eval $(call r30_stage,trial_route,rev3_0/flow/trial_route.tcl,$(R30_OUT)/place.odb))

.PHONY: rev3_0-layout rev3_0-gds rev3_0-image rev3_0-views

rev3_0-layout: $(R30_OUT)/final.odb $(R30_OUT)/inserted_cells.tsv

# Cells inserted by each repair step of the placement, clock tree, routing and ECO stages, in one table
$(R30_OUT)/inserted_cells.tsv: $(R30_OUT)/place.odb $(R30_OUT)/cts.odb $(R30_OUT)/route.odb $(R30_OUT)/eco.odb $(R30_OUT)/final.odb
	{ printf 'step\tinstance\tmaster\n'; for stage in place cts route eco; do tail -n +2 $(R30_OUT)/inserted_$$stage.tsv || exit 1; done; } > $@.new
	mv $@.new $@

rev3_0-gds: $(R30_OUT)/sfb.gds $(R30_OUT)/inserted_cells.tsv

$(R30_OUT)/sfb.gds: $(R30_OUT)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(R30_OUT)/final.def --out $@

# Hand-off views, a corner or a mode a session
rev3_0-views: $(R30_OUT)/views/sfb_slow.lib $(R30_OUT)/views/sfb_fast.lib $(foreach mode,$(VIEW_MODES),$(R30_OUT)/views/sfb_$(mode).sdc)

$(R30_OUT)/views/sfb_slow.lib $(R30_OUT)/views/sfb_fast.lib: $(R30_OUT)/views/sfb_%.lib: $(R30_OUT)/final.odb flow/views.tcl flow/settings.tcl flow/stages.tcl
	$(R30_ENV) CORNER=$* $(call LAYOUT_VIEWS_RUN,flow/views.tcl,$(R30_OUT)/views_$*.log) > /dev/null || { tail -20 $(R30_OUT)/views_$*.log; exit 1; }

$(foreach mode,$(VIEW_MODES),$(R30_OUT)/views/sfb_$(mode).sdc): $(R30_OUT)/views/sfb_%.sdc: $(R30_OUT)/final.odb flow/sdc_views.tcl $(R30_SRC)/patched.sha256
	$(R30_ENV) MODE=$* $(call LAYOUT_VIEWS_RUN,flow/sdc_views.tcl,$(R30_OUT)/views_sdc_$*.log) > /dev/null || { tail -20 $(R30_OUT)/views_sdc_$*.log; exit 1; }

# Pictures: the final layout, and any stage's DEF for the floorplan comparison (STAGE=place)
STAGE ?= final
rev3_0-image: $(R30_OUT)/$(STAGE).odb
	$(PYTHON_EXE) scripts/layout_picture.py --def $(R30_OUT)/$(STAGE).def --spares $(R30_OUT)/spares.csv --out $(R30_OUT)/$(STAGE)_units.png

# Checks of the flow through placement, for CI: the placed netlist against the RTL, the early sign-off, and the
# placement and settings against the outline, pin and macro tables, channels, layers and scan chains
.PHONY: rev3_0-equivalence rev3_0-early rev3_0-lock rev3_0-outline rev3_0-ci
$(R30_OUT)/place.v: $(R30_OUT)/place.odb
	$(call NETLIST_RUN,$<,$@,$(R30_OUT)/place_netlist.log) > /dev/null

rev3_0-equivalence: $(R30_OUT)/place.v $(R30_NETLIST)
	$(call R30_EQUIV_RUN,$(R30_BUILD)/equivalence/place,$<)

rev3_0-lock: rev1_3-sources rev3_0-sources
	signoff run $(R30_SIGNOFF_CONFIG) -j $(THREADS) --only lock --out $(BUILD)/signoff/rev3_0_lock

rev3_0-early: $(R30_OUT)/place.odb
	signoff run $(R30_SIGNOFF_CONFIG) -j $(THREADS) --early $(R30_OUT)/place.def --out $(BUILD)/signoff/rev3_0_early

rev3_0-outline: $(R30_OUT)/place.odb
	python3 scripts/check_outline.py --def $(R30_OUT)/place.def --floorplan $(R30_OUT)/floorplan.def --pins rev3_0/pins.csv \
	  --macros rev3_0/macros.csv --channels $(R30_OUT)/floorplan_channels.csv --chains $(R30_OUT)/scan_chains_place.txt \
	  --exclude-prefix spare_ --exclude-count $$(grep -c ',sg13g2_sdfrbpq_1,' rev2_0/spares.csv)

rev3_0-ci: rev3_0-bench rev3_0-unit rev3_0-equivalence rev3_0-early rev3_0-outline

# Floorplan comparison: each candidate through placement and global route, then the table of
# runs/21_revision_3_0_floorplans.rst
R30_CANDIDATES := A B
.PHONY: rev3_0-compare
rev3_0-compare:
	for candidate in $(R30_CANDIDATES); do \
	  $(MAKE) --no-print-directory rev3_0-trial_route rev3_0-image STAGE=place R30_OUT=$(R30_BUILD)/candidate_$$candidate \
	    R30_SETTINGS=FLOORPLAN_CANDIDATE=$$candidate || exit 1; \
	done
	python3 rev3_0/compare_floorplans.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(foreach size,256x16 256x32 256x64,--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
	  --out $(R30_BUILD)/compare.txt $(foreach candidate,$(R30_CANDIDATES),$(candidate)=$(R30_BUILD)/candidate_$(candidate))

# Path groups of the final layout on sign-off's parasitics (rev2_1/census.tcl), func at both corners, setup up to
# 1 ns of slack: the worst path of every group, for the record and the review
R30_CENSUS := $(R30_BUILD)/census
.PHONY: rev3_0-census
rev3_0-census: $(R30_CENSUS)/func_slow.tsv $(R30_CENSUS)/func_fast.tsv rev2_1/census.py
	python3 rev2_1/census.py --bound 0.14 --out $(R30_CENSUS)/census.rst $(R30_CENSUS)/func_slow.tsv $(R30_CENSUS)/func_fast.tsv

$(R30_CENSUS)/func_slow.tsv $(R30_CENSUS)/func_fast.tsv: $(R30_CENSUS)/func_%.tsv: $(R30_OUT)/final.odb rev2_1/census.tcl
	mkdir -p $(R30_CENSUS)
	test -f $(BUILD)/signoff/sfb_3_0/parasitics/$*_1p*.spef || { echo "no sign-off parasitics of revision 3.0: run make signoff" >&2; exit 1; }
	SLACK_BOUND=1.0 DATABASE=$(R30_OUT)/final.odb CORNER=$* MODE=func SDC=$(R30_SRC)/constraints/func.sdc REPORT=$@ \
	  SPEF=$$(ls $(BUILD)/signoff/sfb_3_0/parasitics/$*_1p*.spef) \
	  $(call LAYOUT_VIEWS_RUN,rev2_1/census.tcl,$(R30_CENSUS)/func_$*.log) > /dev/null || { tail -20 $(R30_CENSUS)/func_$*.log; exit 1; }

# The pin table of the integration notes, from the pin table of the floorplan
.PHONY: rev3_0-pin-doc
rev3_0-pin-doc:
	python3 rev3_0/pin_table.py --pins rev3_0/pins.csv --die 1140.48 1818.18 --out doc/integration_pins_3_0.rst
