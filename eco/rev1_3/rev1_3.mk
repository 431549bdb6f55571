# Revision 1.3, the input-drop interrupt as a metal-only ECO through the spare cells of revision 1.2, included by the
# top-level Makefile

R13_BUILD := $(BUILD)/rev1_3
R13_SRC := $(R13_BUILD)/src
# The patches of revision 1.3 go on the patched sources of revision 1.1.
R13_PATCHES := eco/rev1_3/rtl.patch eco/rev1_3/bench.patch eco/rev1_3/design.patch
R13_SYN_DIR := $(R13_BUILD)/syn
R13_NETLIST := $(R13_SYN_DIR)/sfb_synth.v

.PHONY: rev1_3-sources rev1_3-syn rev1_3-bench

rev1_3-sources: $(R13_SRC)/patched.sha256

$(R13_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) $(R13_PATCHES),)

$(R13_SRC)/patched.sha256: $(R13_SRC)/inputs.sha256
	rm -rf $(R13_SRC)/rtl $(R13_SRC)/tb $(R13_SRC)/constraints $(R13_SRC)/design.json
	cp -r rtl tb constraints design.json $(R13_SRC)/
	for patch in $(ECO_PATCHES) $(R13_PATCHES); do patch -s -p1 -d $(R13_SRC) < $$patch || exit 1; done
	cd $(R13_SRC) && sha256sum $$(find rtl tb constraints design.json -type f | sort) > patched.sha256

# Synthesis of the patched RTL, the reference for equivalence only: the layout never uses it.
rev1_3-syn: $(R13_NETLIST)

$(R13_NETLIST): $(R13_SRC)/patched.sha256
	$(MAKE) --no-print-directory syn BUILD=$(R13_BUILD) RTL="$(sort $(wildcard $(R13_SRC)/rtl/*.sv))" \
	  SDC=$(R13_SRC)/constraints/func.sdc SDC_FILES="$(sort $(wildcard $(R13_SRC)/constraints/*.sdc))"

# The metal-only ECO on the final database of revision 1.2, its plan run, and the final views
R13_OUT := $(R13_BUILD)/layout
R13_PLAN := $(R13_BUILD)/plan
R13_SIGNOFF_CONFIG := signoff/sfb_1_3.toml
R13_SDC_FILES = $(ECO_SDC_FILES)
R13_ENV = SDC=$(ECO_SRC)/constraints/func.sdc SDC_SHIFT=$(ECO_SRC)/constraints/shift.sdc \
  SDC_MBIST=$(ECO_SRC)/constraints/mbist.sdc REVISION_DB=$(SPARE_OUT)/final.odb \
  REVISION_CHAINS=$(SPARE_OUT)/scan_chains.txt MAPPING=eco/rev1_3/mapping.txt REVISION_SPEF=$(SPARE_OUT)/final.spef

.PHONY: rev1_3-plan rev1_3-layout rev1_3-gds rev1_3-views rev1_3-image

# Connections and timing estimates on the revision 1.2 database, without routing
rev1_3-plan: $(SPARE_OUT)/final.odb rev1_3-sources
	mkdir -p $(R13_PLAN)
	$(R13_ENV) OUT_DIR=$(R13_PLAN) PLAN_ONLY=1 \
	  $(call LAYOUT_RUN,eco/rev1_3/eco.tcl,$(R13_PLAN)/plan.log,$(R13_PLAN)/plan.run.json) > /dev/null || { tail -30 $(R13_PLAN)/plan.log; exit 1; }

$(R13_OUT)/eco.inputs.sha256: $(SPARE_OUT)/final.odb FORCE
	$(call content_stamp,$@,$(SPARE_OUT)/final.odb $(SPARE_OUT)/scan_chains.txt eco/rev1_3/eco.tcl eco/rev1_3/mapping.txt eco/common.tcl $(FLOW_SHARED) $(R13_SDC_FILES),$(LAYOUT_VERSION))

$(R13_OUT)/eco.odb: $(R13_OUT)/eco.inputs.sha256
	$(R13_ENV) OUT_DIR=$(R13_OUT) \
	  $(call LAYOUT_RUN,eco/rev1_3/eco.tcl,$(R13_OUT)/eco.log,$(R13_OUT)/eco.run.json) > /dev/null || { tail -30 $(R13_OUT)/eco.log; exit 1; }

$(R13_OUT)/final.odb: $(R13_OUT)/eco.odb flow/final.tcl
	$(R13_ENV) OUT_DIR=$(R13_OUT) $(call LAYOUT_RUN,flow/final.tcl,$(R13_OUT)/final.log,$(R13_OUT)/final.run.json) > /dev/null || { tail -30 $(R13_OUT)/final.log; exit 1; }

rev1_3-layout: $(R13_OUT)/final.odb

rev1_3-gds: $(R13_OUT)/sfb.gds

$(R13_OUT)/sfb.gds: $(R13_OUT)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(R13_OUT)/final.def --out $@

rev1_3-views: $(R13_OUT)/views/sfb_slow.lib $(R13_OUT)/views/sfb_fast.lib $(foreach mode,$(VIEW_MODES),$(R13_OUT)/views/sfb_$(mode).sdc)

$(R13_OUT)/views/sfb_slow.lib $(R13_OUT)/views/sfb_fast.lib: $(R13_OUT)/views/sfb_%.lib: $(R13_OUT)/final.odb flow/views.tcl flow/settings.tcl flow/stages.tcl
	$(R13_ENV) OUT_DIR=$(R13_OUT) CORNER=$* $(call LAYOUT_VIEWS_RUN,flow/views.tcl,$(R13_OUT)/views_$*.log) > /dev/null || { tail -20 $(R13_OUT)/views_$*.log; exit 1; }

$(foreach mode,$(VIEW_MODES),$(R13_OUT)/views/sfb_$(mode).sdc): $(R13_OUT)/views/sfb_%.sdc: $(R13_OUT)/final.odb flow/sdc_views.tcl $(R13_SRC)/patched.sha256
	$(R13_ENV) OUT_DIR=$(R13_OUT) MODE=$* $(call LAYOUT_VIEWS_RUN,flow/sdc_views.tcl,$(R13_OUT)/views_sdc_$*.log) > /dev/null || { tail -20 $(R13_OUT)/views_sdc_$*.log; exit 1; }

# The layout of revision 1.3 by unit, with the used spare cells marked
rev1_3-image: $(R13_OUT)/final.odb
	$(PYTHON_EXE) scripts/layout_picture.py --def $(R13_OUT)/final.def --spares $(SPARE_OUT)/spare_cells.csv \
	  --decap $(SPARE_OUT)/decap_cells.csv --used $(R13_OUT)/spare_used.csv --out $(R13_OUT)/final_units.png

# Lock, design and bench of revision 1.3, for CI
rev1_3-bench: rev1_3-sources
	signoff run $(R13_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/rev1_3_bench

# The plan's slack estimates against the layouts of revisions 1.2 and 1.3 with sign-off's slow-corner parasitics of
# each, after make signoff
rev1_3-timing: $(R13_OUT)/final.odb
	DATABASE=$(SPARE_OUT)/final.odb SDC=$(ECO_SRC)/constraints/func.sdc ESTIMATES=eco/rev1_3/plan_estimate.txt \
	  SPEF=$(wildcard $(BUILD)/signoff/sfb_1_2/parasitics/slow_*.spef) REPORT=$(R13_OUT)/timing_compare_1_2.txt \
	  $(call LAYOUT_VIEWS_RUN,eco/rev1_3/timing_compare.tcl,$(R13_OUT)/timing_compare_1_2.log) > /dev/null || { tail -20 $(R13_OUT)/timing_compare_1_2.log; exit 1; }
	DATABASE=$(R13_OUT)/final.odb SDC=$(ECO_SRC)/constraints/func.sdc ESTIMATES=eco/rev1_3/plan_estimate.txt \
	  SPEF=$(wildcard $(BUILD)/signoff/sfb_1_3/parasitics/slow_*.spef) REPORT=$(R13_OUT)/timing_compare.txt \
	  $(call LAYOUT_VIEWS_RUN,eco/rev1_3/timing_compare.tcl,$(R13_OUT)/timing_compare.log) > /dev/null || { tail -20 $(R13_OUT)/timing_compare.log; exit 1; }
	cat $(R13_OUT)/timing_compare_1_2.txt $(R13_OUT)/timing_compare.txt
