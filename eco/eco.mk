# Revision 1.1 as a functional ECO on the release 1.0 layout, included by the top-level Makefile

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/constraints.patch eco/bench.patch eco/design.patch
ECO_SOURCES := $(RTL) $(SDC_FILES) $(sort $(wildcard tb/*)) design.json
ECO_SYN_DIR := $(ECO_BUILD)/syn
ECO_NETLIST := $(ECO_SYN_DIR)/sfb_synth.v
ECO_OUT := $(ECO_BUILD)/layout
ECO_SDC_FILES = $(sort $(wildcard $(ECO_SRC)/constraints/*.sdc))
ECO_SIGNOFF_CONFIG := signoff/sfb_1_1.toml
ECO_ENV = OUT_DIR=$(ECO_OUT) SDC=$(ECO_SRC)/constraints/func.sdc SDC_SHIFT=$(ECO_SRC)/constraints/shift.sdc \
  SDC_MBIST=$(ECO_SRC)/constraints/mbist.sdc

.PHONY: eco-sources eco-syn eco-layout eco-gds eco-views eco-bench eco-image

# Patched copies of the release sources
eco-sources: $(ECO_SRC)/patched.sha256

$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/patched.sha256: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(ECO_SRC)/design.json
	cp -r rtl tb constraints design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && sha256sum $$(find rtl tb constraints design.json -type f | sort) > patched.sha256

# Synthesis of the patched RTL, with the release's script and settings
eco-syn: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/patched.sha256
	$(MAKE) --no-print-directory syn BUILD=$(ECO_BUILD) RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
	  SDC=$(ECO_SRC)/constraints/func.sdc SDC_FILES="$(ECO_SDC_FILES)"

# Cones of the changed registers, the ECO on the release's final database, and the final views
$(ECO_OUT)/cones.txt: $(ECO_NETLIST) eco/cones.py eco/registers.txt
	mkdir -p $(ECO_OUT)
	python3 eco/cones.py --netlist $(ECO_NETLIST) --registers eco/registers.txt --out $@

$(ECO_OUT)/eco.inputs.sha256: $(ECO_OUT)/cones.txt $(OUT_DIR)/final.odb FORCE
	$(call content_stamp,$@,$(ECO_OUT)/cones.txt $(OUT_DIR)/final.odb $(OUT_DIR)/scan_chains.txt eco/eco.tcl eco/common.tcl $(FLOW_SHARED) $(ECO_SDC_FILES),$(LAYOUT_VERSION))

$(ECO_OUT)/eco.odb: $(ECO_OUT)/eco.inputs.sha256
	$(ECO_ENV) RELEASE_DB=$(OUT_DIR)/final.odb RELEASE_CHAINS=$(OUT_DIR)/scan_chains.txt ECO_CONES=$(ECO_OUT)/cones.txt \
	  $(call LAYOUT_RUN,eco/eco.tcl,$(ECO_OUT)/eco.log,$(ECO_OUT)/eco.run.json) > /dev/null || { tail -30 $(ECO_OUT)/eco.log; exit 1; }

$(ECO_OUT)/final.odb: $(ECO_OUT)/eco.odb flow/final.tcl
	$(ECO_ENV) $(call LAYOUT_RUN,flow/final.tcl,$(ECO_OUT)/final.log,$(ECO_OUT)/final.run.json) > /dev/null || { tail -30 $(ECO_OUT)/final.log; exit 1; }

eco-layout: $(ECO_OUT)/final.odb

eco-gds: $(ECO_OUT)/sfb.gds

$(ECO_OUT)/sfb.gds: $(ECO_OUT)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_OUT)/final.def --out $@

eco-views: $(ECO_OUT)/views/sfb_slow.lib $(ECO_OUT)/views/sfb_fast.lib $(foreach mode,$(VIEW_MODES),$(ECO_OUT)/views/sfb_$(mode).sdc)

$(ECO_OUT)/views/sfb_slow.lib $(ECO_OUT)/views/sfb_fast.lib: $(ECO_OUT)/views/sfb_%.lib: $(ECO_OUT)/final.odb flow/views.tcl flow/settings.tcl flow/stages.tcl
	$(ECO_ENV) CORNER=$* $(call LAYOUT_VIEWS_RUN,flow/views.tcl,$(ECO_OUT)/views_$*.log) > /dev/null || { tail -20 $(ECO_OUT)/views_$*.log; exit 1; }

$(foreach mode,$(VIEW_MODES),$(ECO_OUT)/views/sfb_$(mode).sdc): $(ECO_OUT)/views/sfb_%.sdc: $(ECO_OUT)/final.odb flow/sdc_views.tcl $(ECO_SRC)/patched.sha256
	$(ECO_ENV) MODE=$* $(call LAYOUT_VIEWS_RUN,flow/sdc_views.tcl,$(ECO_OUT)/views_sdc_$*.log) > /dev/null || { tail -20 $(ECO_OUT)/views_sdc_$*.log; exit 1; }

# Lock, design and bench of revision 1.1, for CI
eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/eco_bench

# The ECO layout by unit, with the cells that the patch added drawn on top
eco-image: $(ECO_OUT)/final.odb
	$(PYTHON_EXE) scripts/layout_picture.py --def $(ECO_OUT)/final.def --mark $(ECO_OUT)/eco_plan.txt --out $(ECO_OUT)/final_units.png
