# Revision 1.2, decap and spare cells as a physical ECO on the layout of revision 1.1, included by the top-level Makefile

SPARE_OUT := $(BUILD)/spare/layout
SPARE_SIGNOFF_CONFIG := signoff/sfb_1_2.toml
SPARE_ENV = OUT_DIR=$(SPARE_OUT) SDC=$(ECO_SRC)/constraints/func.sdc SDC_SHIFT=$(ECO_SRC)/constraints/shift.sdc \
  SDC_MBIST=$(ECO_SRC)/constraints/mbist.sdc

.PHONY: spare-layout spare-gds spare-views spare-decap spare-image spare-lock decap-trial

$(SPARE_OUT)/eco.inputs.sha256: $(ECO_OUT)/final.odb FORCE
	$(call content_stamp,$@,$(ECO_OUT)/final.odb $(ECO_OUT)/scan_chains.txt eco/decap_spare.tcl eco/common.tcl $(FLOW_SHARED) $(ECO_SDC_FILES),$(LAYOUT_VERSION))

$(SPARE_OUT)/eco.odb: $(SPARE_OUT)/eco.inputs.sha256
	$(SPARE_ENV) REVISION_DB=$(ECO_OUT)/final.odb REVISION_CHAINS=$(ECO_OUT)/scan_chains.txt \
	  $(call LAYOUT_RUN,eco/decap_spare.tcl,$(SPARE_OUT)/eco.log,$(SPARE_OUT)/eco.run.json) > /dev/null || { tail -30 $(SPARE_OUT)/eco.log; exit 1; }

$(SPARE_OUT)/final.odb: $(SPARE_OUT)/eco.odb flow/final.tcl
	$(SPARE_ENV) $(call LAYOUT_RUN,flow/final.tcl,$(SPARE_OUT)/final.log,$(SPARE_OUT)/final.run.json) > /dev/null || { tail -30 $(SPARE_OUT)/final.log; exit 1; }

spare-layout: $(SPARE_OUT)/final.odb

spare-gds: $(SPARE_OUT)/sfb.gds

$(SPARE_OUT)/sfb.gds: $(SPARE_OUT)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(SPARE_OUT)/final.def --out $@

spare-views: $(SPARE_OUT)/views/sfb_slow.lib $(SPARE_OUT)/views/sfb_fast.lib $(foreach mode,$(VIEW_MODES),$(SPARE_OUT)/views/sfb_$(mode).sdc)

$(SPARE_OUT)/views/sfb_slow.lib $(SPARE_OUT)/views/sfb_fast.lib: $(SPARE_OUT)/views/sfb_%.lib: $(SPARE_OUT)/final.odb flow/views.tcl flow/settings.tcl flow/stages.tcl
	$(SPARE_ENV) CORNER=$* $(call LAYOUT_VIEWS_RUN,flow/views.tcl,$(SPARE_OUT)/views_$*.log) > /dev/null || { tail -20 $(SPARE_OUT)/views_$*.log; exit 1; }

$(foreach mode,$(VIEW_MODES),$(SPARE_OUT)/views/sfb_$(mode).sdc): $(SPARE_OUT)/views/sfb_%.sdc: $(SPARE_OUT)/final.odb flow/sdc_views.tcl $(ECO_SRC)/patched.sha256
	$(SPARE_ENV) MODE=$* $(call LAYOUT_VIEWS_RUN,flow/sdc_views.tcl,$(SPARE_OUT)/views_sdc_$*.log) > /dev/null || { tail -20 $(SPARE_OUT)/views_sdc_$*.log; exit 1; }

# Decap per region and in nF, from the stage's decap list
spare-decap: $(SPARE_OUT)/decap_regions.csv

$(SPARE_OUT)/decap_regions.csv: $(SPARE_OUT)/final.odb eco/decap_figures.py
	python3 eco/decap_figures.py --decap $(SPARE_OUT)/decap_cells.csv --def $(SPARE_OUT)/final.def --out $@

# The locked limits of revision 1.2, for CI
spare-lock: eco-sources
	signoff run $(SPARE_SIGNOFF_CONFIG) -j $(THREADS) --only lock --out $(BUILD)/signoff/spare_lock

# The layout of revision 1.2 by unit, with the spare clusters and the decap cells drawn on top
spare-image: $(SPARE_OUT)/final.odb
	$(PYTHON_EXE) scripts/layout_picture.py --def $(SPARE_OUT)/final.def --spares $(SPARE_OUT)/spare_cells.csv \
	  --decap $(SPARE_OUT)/decap_cells.csv --out $(SPARE_OUT)/final_units.png

# The M1.b trials on release 1.0: decap cells ahead of the filler cells in the fill before the detailed route, and
# decap cells in every filler run of four sites or more of the routed layout, each merged to GDS for the kit's DRC
# (runs/12_decap_trial.rst gives the command)
decap-trial: $(OUT_DIR)/route.odb $(OUT_DIR)/final.odb
	mkdir -p $(BUILD)/trial_decap $(BUILD)/trial_decap_routed
	TRIAL_DIR=$(BUILD)/trial_decap $(call LAYOUT_RUN,eco/decap_trial.tcl,$(BUILD)/trial_decap/decap_trial.log,$(BUILD)/trial_decap/decap_trial.run.json) > /dev/null
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/trial_decap/decap_trial.def --out $(BUILD)/trial_decap/sfb_decap.gds
	TRIAL_DIR=$(BUILD)/trial_decap_routed $(call LAYOUT_RUN,eco/decap_trial_routed.tcl,$(BUILD)/trial_decap_routed/decap_routed.log,$(BUILD)/trial_decap_routed/decap_routed.run.json) > /dev/null
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/trial_decap_routed/decap_routed.def --out $(BUILD)/trial_decap_routed/sfb_decap_routed.gds
