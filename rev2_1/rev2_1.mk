# Revision 2.1, the function of revision 2.0 closed at a clk period of 6.666 ns (150 MHz), included by the top-level
# Makefile. The release scripts and those of revision 2.0 stay as they are; revision 2.1 has its own in rev2_1/.

R21_BUILD := $(BUILD)/rev2_1
R21_SRC := $(R21_BUILD)/src
# The revision 2.0 sources with the constraints at 6.666 ns and a 6.4 ns crossing limit, design.json naming this
# copy and its clock, and the RTL changes of the timing patch.
R21_RTL_PATCHES ?= rev2_1/timing.patch
R21_PATCHES = rev2_1/constraints.patch rev2_1/design.patch $(R21_RTL_PATCHES)
R21_SYN_DIR := $(R21_BUILD)/syn
R21_NETLIST := $(R21_SYN_DIR)/sfb_synth.v
R21_RTL = $(sort $(wildcard $(R21_SRC)/rtl/*.sv))
R21_SDC_FILES = $(sort $(wildcard $(R21_SRC)/constraints/*.sdc))
R21_SIGNOFF_CONFIG := signoff/sfb_2_1.toml

.PHONY: rev2_1-sources rev2_1-syn rev2_1-bench

rev2_1-sources: $(R21_SRC)/patched.sha256

$(R21_SRC)/inputs.sha256: $(R20_SRC)/patched.sha256 FORCE
	$(call content_stamp,$@,$(R20_SRC)/patched.sha256 $(R21_PATCHES),)

$(R21_SRC)/patched.sha256: $(R21_SRC)/inputs.sha256
	rm -rf $(R21_SRC)/rtl $(R21_SRC)/constraints $(R21_SRC)/design.json
	cp -r $(R20_SRC)/rtl $(R20_SRC)/constraints $(R20_SRC)/design.json $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -s -p1 -d $(R21_SRC) < $$patch || exit 1; done
	cd $(R21_SRC) && sha256sum $$(find rtl constraints design.json -type f | sort) > patched.sha256

# Lock, design and bench of revision 2.1
rev2_1-bench: rev1_3-sources rev2_1-sources
	signoff run $(R21_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/rev2_1_bench

# Synthesis of the revision 2.1 sources at 6.666 ns
R21_GATE_MIN_BITS ?= 4
R21_GATE_MAX_BITS ?= 32
# Derate and skew figures of the estimate, from the census (doc/revision_2_1.rst)
R21_ESTIMATE_FIGURES ?= derate 0.05 skew 0.5

rev2_1-syn: $(R21_NETLIST)

$(R21_SYN_DIR)/inputs.sha256: $(R21_SRC)/patched.sha256 FORCE
	$(call content_stamp,$@,$(R21_SRC)/patched.sha256 $(R21_SYN_SCRIPT),$(SYN_VERSION) $(SYN_TOP) $(SYN_PARAMETERS) $(SYN_EFFORT) $(SYN_MACROS) $(R21_GATE_MIN_BITS) $(R21_GATE_MAX_BITS) $(R21_ESTIMATE_FIGURES))

$(R21_NETLIST): $(R21_SYN_DIR)/inputs.sha256
	rm -rf $(R21_SYN_DIR)/stages
	SYN_DIR=$(R21_SYN_DIR) SYN_NETLIST=$@ SYN_SDC=$(R21_SRC)/constraints/func.sdc SYN_RTL="$(R21_RTL)" \
	  SYN_GATE_MIN_BITS=$(R21_GATE_MIN_BITS) SYN_GATE_MAX_BITS=$(R21_GATE_MAX_BITS) SYN_ESTIMATE_FIGURES="$(R21_ESTIMATE_FIGURES)" \
	  $(R21_SYN_RUN) > $(R21_SYN_DIR)/synth.log 2>&1 || { tail -30 $(R21_SYN_DIR)/synth.log; exit 1; }
	@cat $(R21_SYN_DIR)/cell_count.txt

# The re-timing census of the released revision 2.0 layout at 6.666 ns: sign-off's parasitics of the revision 2.0 run
# (build/signoff/sfb_2_0, from make signoff), the constraints of revision 2.1, each mode at both corners in a session
# of its own. Setup paths are kept up to 1 ns of slack so that every group shows its worst path; the table takes those
# under +0.14 ns.
R21_CENSUS := $(R21_BUILD)/census
R21_CENSUS_RUNS := $(foreach mode,func shift mbist,$(foreach corner,slow fast,$(mode)_$(corner)))
.PHONY: rev2_1-census rev2_1-census-syn
rev2_1-census: $(foreach run,$(R21_CENSUS_RUNS),$(R21_CENSUS)/$(run).tsv) rev2_1/census.py
	python3 rev2_1/census.py --bound 0.14 --out $(R21_CENSUS)/census.rst $(foreach run,$(R21_CENSUS_RUNS),$(R21_CENSUS)/$(run).tsv)

# The constraints come from the sources without the timing patch, which changes only RTL.
R21_CENSUS_SRC := $(R21_BUILD)/census_base/src
$(R21_CENSUS_SRC)/patched.sha256: FORCE
	$(MAKE) --no-print-directory rev2_1-sources R21_RTL_PATCHES= R21_BUILD=$(R21_BUILD)/census_base

$(foreach run,$(R21_CENSUS_RUNS),$(R21_CENSUS)/$(run).tsv): $(R21_CENSUS)/%.tsv: $(R20_OUT)/final.odb rev2_1/census.tcl $(R21_CENSUS_SRC)/patched.sha256
	mkdir -p $(R21_CENSUS)
	test -f $(BUILD)/signoff/sfb_2_0/parasitics/$(word 2,$(subst _, ,$*))_1p*.spef || { echo "no sign-off parasitics of revision 2.0: run make signoff" >&2; exit 1; }
	SLACK_BOUND=1.0 DATABASE=$(R20_OUT)/final.odb CORNER=$(word 2,$(subst _, ,$*)) MODE=$(word 1,$(subst _, ,$*)) \
	  SDC=$(R21_CENSUS_SRC)/constraints/$(word 1,$(subst _, ,$*)).sdc REPORT=$@ \
	  SPEF=$$(ls $(BUILD)/signoff/sfb_2_0/parasitics/$(word 2,$(subst _, ,$*))_1p*.spef) \
	  $(call LAYOUT_VIEWS_RUN,rev2_1/census.tcl,$(R21_CENSUS)/$*.log) > /dev/null || { tail -20 $(R21_CENSUS)/$*.log; exit 1; }

# The revision 2.0 sources synthesized at 6.666 ns, without the timing patch, for the census's estimate and area
rev2_1-census-syn:
	$(MAKE) --no-print-directory rev2_1-syn R21_RTL_PATCHES= R21_BUILD=$(R21_BUILD)/census_base R21_SYN_SCRIPT=$(R20_SYN_SCRIPT) \
	  R21_ESTIMATE_FIGURES=

# Layout stages, each from the database of the one before. Floorplan, grid and placement run the scripts of revision
# 2.0, the later stages revision 2.1's own, and the final views the release's.
R21_OUT ?= $(R21_BUILD)/layout
R21_SHARED := rev2_1/flow/settings.tcl $(R20_SHARED)
# Trial settings; the committed values are R21_FLOW_SETTINGS and the defaults of rev2_0/flow/settings.tcl.
R21_FLOW_SETTINGS :=
R21_SETTINGS ?=
# The netlist that the layout starts from, another synthesis for a trial
R21_LAYOUT_NETLIST ?= $(R21_NETLIST)
R21_ENV = OUT_DIR=$(R21_OUT) NETLIST=$(R21_LAYOUT_NETLIST) SDC=$(R21_SRC)/constraints/func.sdc \
  SDC_SHIFT=$(R21_SRC)/constraints/shift.sdc SDC_MBIST=$(R21_SRC)/constraints/mbist.sdc $(R21_FLOW_SETTINGS) $(R21_SETTINGS)

# $(call r21_stage,STAGE,SCRIPT,INPUT)
define r21_stage
rev2_1-$(1): $(R21_OUT)/$(1).odb

$(R21_OUT)/$(1).inputs.sha256: $(3) FORCE
	$$(call content_stamp,$$@,$(3) $(2) $(R21_SHARED) $(R21_SDC_FILES),$(LAYOUT_VERSION) $(R21_FLOW_SETTINGS) $(R21_SETTINGS))

$(R21_OUT)/$(1).odb: $(R21_OUT)/$(1).inputs.sha256
	$(R21_ENV) $$(call LAYOUT_RUN,$(2),$(R21_OUT)/$(1).log,$(R21_OUT)/$(1).run.json) > /dev/null || { tail -30 $(R21_OUT)/$(1).log; exit 1; }
endef

$(eval $(call r21_stage,floorplan,rev2_0/flow/floorplan.tcl,$(R21_LAYOUT_NETLIST)))
$(eval $(call r21_stage,grid,flow/grid.tcl,$(R21_OUT)/floorplan.odb))
$(eval $(call r21_stage,place,rev2_0/flow/place.tcl,$(R21_OUT)/grid.odb))
$(eval $(call r21_stage,cts,rev2_1/flow/cts.tcl,$(R21_OUT)/place.odb))
$(eval $(call r21_stage,route,rev2_1/flow/route.tcl,$(R21_OUT)/cts.odb))
$(eval $(call r21_stage,eco,rev2_1/flow/eco.tcl,$(R21_OUT)/route.odb))
$(eval $(call r21_stage,final,flow/final.tcl,$(R21_OUT)/eco.odb))

.PHONY: rev2_1-layout rev2_1-gds rev2_1-image rev2_1-views

rev2_1-layout: $(R21_OUT)/final.odb $(R21_OUT)/inserted_cells.tsv

# Cells inserted by each repair step of the clock tree, routing and ECO stages, in one table. Each stage writes its
# part with its database, which may come out unchanged when only the record changed.
$(R21_OUT)/inserted_cells.tsv: $(R21_OUT)/cts.odb $(R21_OUT)/route.odb $(R21_OUT)/eco.odb $(R21_OUT)/final.odb
	{ printf 'step\tinstance\tmaster\n'; for stage in cts route eco; do tail -n +2 $(R21_OUT)/inserted_$$stage.tsv || exit 1; done; } > $@.new
	mv $@.new $@

rev2_1-gds: $(R21_OUT)/sfb.gds $(R21_OUT)/inserted_cells.tsv

$(R21_OUT)/sfb.gds: $(R21_OUT)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(R21_OUT)/final.def --out $@

# Hand-off views, a corner or a mode a session
rev2_1-views: $(R21_OUT)/views/sfb_slow.lib $(R21_OUT)/views/sfb_fast.lib $(foreach mode,$(VIEW_MODES),$(R21_OUT)/views/sfb_$(mode).sdc)

$(R21_OUT)/views/sfb_slow.lib $(R21_OUT)/views/sfb_fast.lib: $(R21_OUT)/views/sfb_%.lib: $(R21_OUT)/final.odb flow/views.tcl flow/settings.tcl flow/stages.tcl
	$(R21_ENV) CORNER=$* $(call LAYOUT_VIEWS_RUN,flow/views.tcl,$(R21_OUT)/views_$*.log) > /dev/null || { tail -20 $(R21_OUT)/views_$*.log; exit 1; }

$(foreach mode,$(VIEW_MODES),$(R21_OUT)/views/sfb_$(mode).sdc): $(R21_OUT)/views/sfb_%.sdc: $(R21_OUT)/final.odb flow/sdc_views.tcl $(R21_SRC)/patched.sha256
	$(R21_ENV) MODE=$* $(call LAYOUT_VIEWS_RUN,flow/sdc_views.tcl,$(R21_OUT)/views_sdc_$*.log) > /dev/null || { tail -20 $(R21_OUT)/views_sdc_$*.log; exit 1; }

rev2_1-image: $(R21_OUT)/final.odb
	$(PYTHON_EXE) scripts/layout_picture.py --def $(R21_OUT)/final.def --spares rev2_0/spares.csv --out $(R21_OUT)/final_units.png

# Checks of the flow through global placement, for CI: the placed netlist against the RTL, and the early sign-off
.PHONY: rev2_1-equivalence rev2_1-early rev2_1-ci
$(R21_OUT)/place.v: $(R21_OUT)/place.odb
	$(call NETLIST_RUN,$<,$@,$(R21_OUT)/place_netlist.log) > /dev/null

rev2_1-equivalence: $(R21_OUT)/place.v $(R21_NETLIST)
	$(call R21_EQUIV_RUN,$(R21_BUILD)/equivalence/place,$<)

rev2_1-early: $(R21_OUT)/place.odb
	signoff run $(R21_SIGNOFF_CONFIG) -j $(THREADS) --early $(R21_OUT)/place.def --out $(BUILD)/signoff/rev2_1_early

rev2_1-ci: rev2_1-bench rev2_1-equivalence rev2_1-early

# The hand-made mutants of revisions 1.1, 1.3 and 2.0, each in a copy of the project with the three patches of 2.1,
# through the bench
.PHONY: rev2_1-mutants
rev2_1-mutants:
	scripts/hand_mutants --revision 2.1 -j $(THREADS) --out $(BUILD)/hand_mutants_rev2_1 $(R20_HAND_MUTANTS)
