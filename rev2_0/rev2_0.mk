# Revision 2.0, the function of revision 1.3 synthesized and laid out afresh for power and area, included by the
# top-level Makefile. The release scripts stay as released; revision 2.0 has its own in rev2_0/.

R20_BUILD := $(BUILD)/rev2_0
R20_SRC := $(R20_BUILD)/src
# The power patch goes on a copy of the revision 1.3 sources; the paths of design.json name that copy's RTL and
# constraints, and the revision 1.3 bench as revision 1.3 builds it.
R20_PATCHES := rev2_0/rtl.patch rev2_0/area.patch rev2_0/design.patch
R20_SYN_DIR := $(R20_BUILD)/syn
R20_NETLIST := $(R20_SYN_DIR)/sfb_synth.v
R20_RTL = $(sort $(wildcard $(R20_SRC)/rtl/*.sv))
R20_SDC_FILES = $(sort $(wildcard $(R20_SRC)/constraints/*.sdc))
R20_SIGNOFF_CONFIG := signoff/sfb_2_0.toml

.PHONY: rev2_0-sources rev2_0-syn rev2_0-bench

rev2_0-sources: $(R20_SRC)/patched.sha256

$(R20_SRC)/inputs.sha256: $(R13_SRC)/patched.sha256 FORCE
	$(call content_stamp,$@,$(R13_SRC)/patched.sha256 $(R20_PATCHES),)

$(R20_SRC)/patched.sha256: $(R20_SRC)/inputs.sha256
	rm -rf $(R20_SRC)/rtl $(R20_SRC)/constraints $(R20_SRC)/design.json
	cp -r $(R13_SRC)/rtl $(R13_SRC)/constraints $(R13_SRC)/design.json $(R20_SRC)/
	for patch in $(R20_PATCHES); do patch -s -p1 -d $(R20_SRC) < $$patch || exit 1; done
	cd $(R20_SRC) && sha256sum $$(find rtl constraints design.json -type f | sort) > patched.sha256

# Lock, design and bench of revision 2.0
rev2_0-bench: rev1_3-sources rev2_0-sources
	signoff run $(R20_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/rev2_0_bench

# Synthesis of the revision 2.0 sources with its own script: clock gates from the enables of registers
R20_GATE_MIN_BITS ?= 4
R20_GATE_MAX_BITS ?= 32

rev2_0-syn: $(R20_NETLIST)

$(R20_SYN_DIR)/inputs.sha256: $(R20_SRC)/patched.sha256 FORCE
	$(call content_stamp,$@,$(R20_SRC)/patched.sha256 $(R20_SYN_SCRIPT),$(SYN_VERSION) $(SYN_TOP) $(SYN_PARAMETERS) $(SYN_EFFORT) $(SYN_MACROS) $(R20_GATE_MIN_BITS) $(R20_GATE_MAX_BITS))

$(R20_NETLIST): $(R20_SYN_DIR)/inputs.sha256
	rm -rf $(R20_SYN_DIR)/stages
	SYN_DIR=$(R20_SYN_DIR) SYN_NETLIST=$@ SYN_SDC=$(R20_SRC)/constraints/func.sdc SYN_RTL="$(R20_RTL)" \
	  SYN_GATE_MIN_BITS=$(R20_GATE_MIN_BITS) SYN_GATE_MAX_BITS=$(R20_GATE_MAX_BITS) \
	  $(R20_SYN_RUN) > $(R20_SYN_DIR)/synth.log 2>&1 || { tail -30 $(R20_SYN_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|SEQ-011" $(R20_SYN_DIR)/synth.log || true
	@cat $(R20_SYN_DIR)/cell_count.txt

# Layout stages, each from the database of the one before. The grid and the final views use the release's scripts,
# whose output does not depend on anything that revision 2.0 changes.
R20_OUT ?= $(R20_BUILD)/layout
R20_TABLES := rev2_0/pins.csv rev2_0/macros.csv rev2_0/spares.csv rev2_0/spare_gaps.csv
R20_SHARED := rev2_0/flow/settings.tcl rev2_0/flow/scan_chains.tcl rev2_0/flow/decap.tcl flow/settings.tcl flow/stages.tcl flow/scan_swap.tcl \
  flow/link_registers.tcl $(R20_TABLES)
# Trial settings; the committed values are the defaults in rev2_0/flow/settings.tcl.
R20_SETTINGS ?=
R20_ENV = OUT_DIR=$(R20_OUT) NETLIST=$(R20_LAYOUT_NETLIST) SDC=$(R20_SRC)/constraints/func.sdc \
  SDC_SHIFT=$(R20_SRC)/constraints/shift.sdc SDC_MBIST=$(R20_SRC)/constraints/mbist.sdc $(R20_SETTINGS)
# The netlist that the layout starts from; the baseline of revision 2.0 takes revision 1.3's synthesis.
R20_LAYOUT_NETLIST ?= $(R20_NETLIST)

# $(call r20_stage,STAGE,SCRIPT,INPUT)
define r20_stage
rev2_0-$(1): $(R20_OUT)/$(1).odb

$(R20_OUT)/$(1).inputs.sha256: $(3) FORCE
	$$(call content_stamp,$$@,$(3) $(2) $(R20_SHARED) $(R20_SDC_FILES),$(LAYOUT_VERSION) $(R20_SETTINGS))

$(R20_OUT)/$(1).odb: $(R20_OUT)/$(1).inputs.sha256
	$(R20_ENV) $$(call LAYOUT_RUN,$(2),$(R20_OUT)/$(1).log,$(R20_OUT)/$(1).run.json) > /dev/null || { tail -30 $(R20_OUT)/$(1).log; exit 1; }
endef

$(eval $(call r20_stage,floorplan,rev2_0/flow/floorplan.tcl,$(R20_LAYOUT_NETLIST)))
$(eval $(call r20_stage,grid,flow/grid.tcl,$(R20_OUT)/floorplan.odb))
$(eval $(call r20_stage,place,rev2_0/flow/place.tcl,$(R20_OUT)/grid.odb))
$(eval $(call r20_stage,cts,rev2_0/flow/cts.tcl,$(R20_OUT)/place.odb))
$(eval $(call r20_stage,route,rev2_0/flow/route.tcl,$(R20_OUT)/cts.odb))
$(eval $(call r20_stage,eco,rev2_0/flow/eco.tcl,$(R20_OUT)/route.odb))
$(eval $(call r20_stage,final,flow/final.tcl,$(R20_OUT)/eco.odb))

.PHONY: rev2_0-layout rev2_0-gds rev2_0-tables

rev2_0-layout: $(R20_OUT)/final.odb

rev2_0-gds: $(R20_OUT)/sfb.gds

$(R20_OUT)/sfb.gds: $(R20_OUT)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(R20_OUT)/final.def --out $@

# The tables of the floorplan, from the final layouts of revisions 1.3 (pins, macros, rows) and 1.2 (the cells and ties of
# each spare cluster). Cluster 2 goes into the reg_clk logic of revision 1.3, so that a reg_clk change finds spares
# beside its nets, and the others spread over the rows so that every row site lies within 150 um of a cluster; the
# few row stretches that stay beyond it are kept free of cells.
rev2_0-tables: $(R13_OUT)/final.odb $(SPARE_OUT)/final.odb
	python3 scripts/layout_tables.py --def $(R13_OUT)/final.def --pins rev2_0/pins.csv --macros rev2_0/macros.csv
	python3 scripts/layout_tables.py --def $(SPARE_OUT)/final.def --spares rev2_0/spares.csv --gaps rev2_0/spare_gaps.csv \
	  --cover-rows --move-cluster spare_c02 --logic-def $(R13_OUT)/final.def --logic-prefix u_regport_reg

# The unchanged baseline: revision 1.3's synthesis through the revision 2.0 flow with the release settings, to routing
.PHONY: rev2_0-baseline
rev2_0-baseline: $(R13_NETLIST)
	$(MAKE) --no-print-directory rev2_0-final R20_OUT=$(R20_BUILD)/baseline R20_LAYOUT_NETLIST=$(R13_NETLIST) \
	  R20_SETTINGS='$(R20_RELEASE_SETTINGS)'

# The release's choices in the settings of revision 2.0, for the baseline
R20_RELEASE_SETTINGS := REMOVE_SYNTH_BUFFERS=0 PLACER_BUFFERING=1 TREE_FANOUT=0 TREE_SKEW=0.15 TREE_BUFFERS= \
  SCAN_TREE_BUFFER=sg13g2_buf_4 RESTITCH=0 RECOVER_POWER=0 HOLD_MARGIN=0.03 HOLD_OPTIONS=

# Hand-off views, a corner or a mode a session
.PHONY: rev2_0-views rev2_0-image
rev2_0-views: $(R20_OUT)/views/sfb_slow.lib $(R20_OUT)/views/sfb_fast.lib $(foreach mode,$(VIEW_MODES),$(R20_OUT)/views/sfb_$(mode).sdc)

$(R20_OUT)/views/sfb_slow.lib $(R20_OUT)/views/sfb_fast.lib: $(R20_OUT)/views/sfb_%.lib: $(R20_OUT)/final.odb flow/views.tcl flow/settings.tcl flow/stages.tcl
	$(R20_ENV) CORNER=$* $(call LAYOUT_VIEWS_RUN,flow/views.tcl,$(R20_OUT)/views_$*.log) > /dev/null || { tail -20 $(R20_OUT)/views_$*.log; exit 1; }

$(foreach mode,$(VIEW_MODES),$(R20_OUT)/views/sfb_$(mode).sdc): $(R20_OUT)/views/sfb_%.sdc: $(R20_OUT)/final.odb flow/sdc_views.tcl $(R20_SRC)/patched.sha256
	$(R20_ENV) MODE=$* $(call LAYOUT_VIEWS_RUN,flow/sdc_views.tcl,$(R20_OUT)/views_sdc_$*.log) > /dev/null || { tail -20 $(R20_OUT)/views_sdc_$*.log; exit 1; }

# The layout of revision 2.0 by unit, with spares and decap
rev2_0-image: $(R20_OUT)/final.odb
	$(PYTHON_EXE) scripts/layout_picture.py --def $(R20_OUT)/final.def --spares rev2_0/spares.csv --out $(R20_OUT)/final_units.png

# The flow's own power estimate of each stage, on the peak workload's activity from a sign-off power run on that
# netlist (ACTIVITY names its activity.tcl)
.PHONY: rev2_0-power-estimate
R20_ESTIMATE_STAGES ?= place cts route
rev2_0-power-estimate:
	test -f "$(ACTIVITY)" || { echo "ACTIVITY must name the activity.tcl of a sign-off power run" >&2; exit 1; }
	for stage in $(R20_ESTIMATE_STAGES); do \
	  OUT_DIR=$(R20_OUT) STAGE=$$stage ACTIVITY=$(ACTIVITY) \
	    $(call LAYOUT_VIEWS_RUN,rev2_0/power_estimate.tcl,$(R20_OUT)/$${stage}_power.log) > /dev/null || exit 1; \
	  grep -E "^(Sequential|Combinational|Clock|Macro|Total) " $(R20_OUT)/$${stage}_power.rpt | sed "s/^/$$stage: /"; \
	done

# Checks of the flow through global placement, for CI: the placed netlist against the RTL, and the early sign-off
.PHONY: rev2_0-equivalence rev2_0-early rev2_0-ci
$(R20_OUT)/place.v: $(R20_OUT)/place.odb
	$(call NETLIST_RUN,$<,$@,$(R20_OUT)/place_netlist.log) > /dev/null

rev2_0-equivalence: $(R20_OUT)/place.v $(R20_NETLIST)
	$(call R20_EQUIV_RUN,$(R20_BUILD)/equivalence/place,$<)

rev2_0-early: $(R20_OUT)/place.odb
	signoff run $(R20_SIGNOFF_CONFIG) -j $(THREADS) --early $(R20_OUT)/place.def --out $(BUILD)/signoff/rev2_0_early

rev2_0-ci: rev2_0-bench rev2_0-equivalence rev2_0-early

# The hand-made mutants of revisions 1.1 and 1.3, each in a copy of the project with the power patch, through the bench
.PHONY: rev2_0-mutants
# irq_level_one_cycle_late changes a line that the revision 1.3 patch rewrites, so its port onto that patch runs instead.
R20_HAND_MUTANTS = $(filter-out tests/cases/mutants/irq_level_one_cycle_late.patch,$(sort $(wildcard tests/cases/mutants/*.patch))) \
  tests/cases/rev2_0_mutants/irq_level_one_cycle_late_on_1_3.patch
rev2_0-mutants:
	scripts/hand_mutants -j $(THREADS) --out $(BUILD)/hand_mutants $(R20_HAND_MUTANTS)
