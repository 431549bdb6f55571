# Measurements of revision 1.3 for the plan of revision 2.0, included by the top-level Makefile. MEASURE_BUILD names a
# build folder after make signoff, such as that of a recorded run; it is only read.

MEASURE_BUILD ?= $(BUILD)
MEASURE_OUT ?= $(BUILD)/rev2_0/measure
MEASURE_SIGNOFF = $(MEASURE_BUILD)/signoff/sfb_1_3
MEASURE_LAYOUT = $(MEASURE_BUILD)/rev1_3/layout
MEASURE_CONSTRAINTS = $(MEASURE_BUILD)/eco/src/constraints
MEASURE_LEF = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SYN_MACROS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
# The release 1.0 stages, then the final layouts of revisions 1.1 and 1.2
MEASURE_STAGES = $(foreach stage,floorplan place cts route eco final,--stage $(stage)=$(MEASURE_BUILD)/layout/$(stage).def) \
  --stage rev1_1=$(MEASURE_BUILD)/eco/layout/final.def --stage rev1_2=$(MEASURE_BUILD)/spare/layout/final.def
MEASURE_CORNERS := fast slow

.PHONY: rev2_0-measure rev2_0-power rev2_0-buffers rev2_0-hold

rev2_0-measure: rev2_0-power rev2_0-buffers rev2_0-hold

# Power by class, unit and cell class, and the flops by gating and load rate
rev2_0-power:
	python3 scripts/power_breakdown.py --report $(MEASURE_SIGNOFF)/report.json --instances $(MEASURE_SIGNOFF)/power/instances.tsv \
	  --activity $(MEASURE_SIGNOFF)/activity/activity.tcl --def $(MEASURE_LAYOUT)/final.def $(MEASURE_LEF) --out $(MEASURE_OUT)/power

# Buffers, inverters, delay and tie cells by the step that put them in
rev2_0-buffers:
	python3 scripts/buffer_census.py --def $(MEASURE_LAYOUT)/final.def --label rev1_3 $(MEASURE_STAGES) --synth $(MEASURE_BUILD)/syn/sfb_synth.v \
	  --reference-synth $(MEASURE_BUILD)/rev1_3/syn/sfb_synth.v $(MEASURE_LEF) --out $(MEASURE_OUT)/buffers

# Hold paths through each hold buffer, one corner a session with sign-off's parasitics of that corner
rev2_0-hold: $(foreach corner,$(MEASURE_CORNERS),rev2_0-hold-$(corner))

rev2_0-hold-%:
	mkdir -p $(MEASURE_OUT)/hold_$*
	CORNER=$* OUT_DIR=$(MEASURE_OUT)/hold_$* DATABASE=$(MEASURE_LAYOUT)/final.odb \
	  SPEF="$(wildcard $(MEASURE_SIGNOFF)/parasitics/$*_*.spef)" SDC=$(MEASURE_CONSTRAINTS)/func.sdc \
	  SDC_SHIFT=$(MEASURE_CONSTRAINTS)/shift.sdc SDC_MBIST=$(MEASURE_CONSTRAINTS)/mbist.sdc \
	  $(call LAYOUT_VIEWS_RUN,scripts/hold_trace.tcl,$(MEASURE_OUT)/hold_$*/hold_trace.log) > /dev/null \
	  || { tail -20 $(MEASURE_OUT)/hold_$*/hold_trace.log; exit 1; }
	sed -n '/^Hold trace at/,$$p' $(MEASURE_OUT)/hold_$*/hold_trace.log
