# CHECKS OF THE COUNTER-CLEAR ECO
# The grade's own checks, run on the ECO's layout in place of the grade top's: flat timing
# with the grade's tiles, the clocks with the slew at every pin of the tree, the slices,
# scan shift and capture with the full-scan count, the four-state simulation with the
# patched bench, and the top's pins against release 1.2. They read the ECO's folder and
# never start a flow. The ECO's own checks follow: its timing before and after, and the
# planted faults of its base check, its netlist comparison, its wiring and its masks.
CLEAR_CHECK_OUT ?= build/checks_clear
CLEAR_CHECK_VARS = GRADE_TOP_OUT=$(CLEAR_OUT) GRADE_CHECK_OUT=$(CLEAR_CHECK_OUT) \
  GRADE_SIM_OUT=$(CLEAR_CHECK_OUT)/sim GRADE_TB_DIR=$(CLEAR_SRC)/tb PINS_DEF=$(CLEAR_OUT)/6_final.def

.PHONY: checks-clear
checks-clear:
	$(MAKE) check-flat-1400 check-clocks-1400 check-slices-1400 check-unclocked-1400 $(CLEAR_CHECK_VARS)
	$(MAKE) fourstate-1400 scan-shift-1400 scan-capture-1400 scan-count-1400 $(CLEAR_CHECK_VARS)
	$(MAKE) check-pins-1400 $(CLEAR_CHECK_VARS)
	$(MAKE) clear-timing clear-base-fault clear-compare-fault clear-wiring-fault clear-masks-fault
