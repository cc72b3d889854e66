# The project's own checks beside sign-off
# make xcheck | scan-shift BLOCK=edge_channel|baobab_tg | flat-timing

CHECKS := build/checks

# Four-state reset check on both levels' netlists
# XCHECK_CASE names a patch of the RTL that the check must reject.
.PHONY: xcheck
xcheck:
	scripts/xcheck/xcheck.sh $(if $(XCHECK_CASE),--case $(XCHECK_CASE))

# Scan shift through every chain of the block's latest placed or routed database
# At the top, the partitions' chains run through build/edge_channel/6_final.v.
# SCAN_CASE names a script that spoils the database or the chain report.
.PHONY: scan-shift
scan-shift:
	scripts/scan_shift/scan_shift.sh $(BLOCK) $(if $(SCAN_CASE),--case $(SCAN_CASE))

# Flat timing of the top with its four partitions, at both corners in both
# modes. FLAT_STAGE=3_place gives a trial on placed databases with estimated
# wires and ideal clocks.
FLAT_STAGE ?= 6_final
FLAT_VIEWS = $(CHECKS)/flat_timing/$(FLAT_STAGE)

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_VIEWS)/logs
	@for block in edge_channel baobab_tg; do \
	  FLAT_STAGE=$(FLAT_STAGE) FLAT_BLOCK=$$block $(OPENROAD) -no_splash scripts/flat_timing.tcl \
	    > $(FLAT_VIEWS)/logs/$$block.log 2>&1 || { tail -n 4 $(FLAT_VIEWS)/logs/$$block.log; exit 1; }; \
	  grep '^flat_timing' $(FLAT_VIEWS)/logs/$$block.log; \
	done
	@sessions=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_STAGE=$(FLAT_STAGE) FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_splash -exit scripts/flat_timing.tcl \
	      > $(FLAT_VIEWS)/logs/$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	done; \
	status=0; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    grep -h '^flat_timing' $(FLAT_VIEWS)/logs/$${mode}_$$corner.log \
	      || { echo "flat_timing: $$mode $$corner stopped"; tail -n 3 $(FLAT_VIEWS)/logs/$${mode}_$$corner.log; }; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat_timing: FAIL ($(FLAT_STAGE))"; exit 1; fi; \
	echo "flat_timing: PASS ($(FLAT_STAGE))"
