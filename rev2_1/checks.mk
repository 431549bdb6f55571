# Own checks of revision 2.1 that need a layout session, included by the top-level Makefile and run by
# scripts/signoff_checks --rev2_1

R21_CHECK_LAYOUT ?= $(BUILD)/rev2_1/layout
R21_CHECK_SIGNOFF ?= $(BUILD)/signoff/sfb_2_1
R21_CHECK_CONSTRAINTS ?= $(BUILD)/rev2_1/src/constraints
R21_CHECK_INSERTED ?= $(R21_CHECK_LAYOUT)/inserted_cells.tsv
R21_CHECK_OUT ?= $(BUILD)/checks/rev2_1
R21_CHECK_CORNERS := fast slow

.PHONY: $(foreach corner,$(R21_CHECK_CORNERS),rev2_1-hold-$(corner))

# Hold paths through each cell of the hold steps, one corner a session with sign-off's parasitics of that corner
$(foreach corner,$(R21_CHECK_CORNERS),rev2_1-hold-$(corner)): rev2_1-hold-%:
	mkdir -p $(R21_CHECK_OUT)/hold_$*
	HOLD_CELLS=$(R21_CHECK_INSERTED) CORNER=$* OUT_DIR=$(R21_CHECK_OUT)/hold_$* DATABASE=$(R21_CHECK_LAYOUT)/final.odb \
	  SPEF="$(wildcard $(R21_CHECK_SIGNOFF)/parasitics/$*_*.spef)" SDC=$(R21_CHECK_CONSTRAINTS)/func.sdc \
	  SDC_SHIFT=$(R21_CHECK_CONSTRAINTS)/shift.sdc SDC_MBIST=$(R21_CHECK_CONSTRAINTS)/mbist.sdc \
	  $(call LAYOUT_VIEWS_RUN,scripts/hold_trace.tcl,$(R21_CHECK_OUT)/hold_$*/hold_trace.log) > /dev/null \
	  || { tail -20 $(R21_CHECK_OUT)/hold_$*/hold_trace.log; exit 1; }
	sed -n '/^Hold trace at/,$$p' $(R21_CHECK_OUT)/hold_$*/hold_trace.log
