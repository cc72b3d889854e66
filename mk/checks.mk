# The project's own checks beside sign-off
# make xcheck | reset-skew | scan-shift BLOCK=edge_channel|baobab_tg | flat-timing

CHECKS := build/checks

# Four-state reset check on both levels' netlists
# XCHECK_CASE names a patch of the RTL that the check must reject.
.PHONY: xcheck
xcheck:
	scripts/xcheck/xcheck.sh $(if $(XCHECK_CASE),--case $(XCHECK_CASE))

# Word reset reaching each register at its own time, on gate netlists of a
# channel with its broadcast registers and of the APB slave. RESET_SKEW_RTL
# names another RTL tree, RESET_SKEW_CASE a patch of the RTL that the check
# must reject.
.PHONY: reset-skew
reset-skew:
	scripts/reset_skew/reset_skew.sh $(if $(RESET_SKEW_RTL),--rtl $(RESET_SKEW_RTL)) \
	  $(if $(RESET_SKEW_CASE),--case $(RESET_SKEW_CASE))

# Scan shift through every chain of the block's latest placed or routed database
# At the top, the partitions' chains run through build/edge_channel/6_final.v.
# SCAN_CASE names a script that spoils the database or the chain report.
.PHONY: scan-shift
scan-shift:
	scripts/scan_shift/scan_shift.sh $(BLOCK) $(if $(SCAN_CASE),--case $(SCAN_CASE))

# Flat timing of the top with its four partitions, at both corners in both
# modes, on sign-off's netlists and extraction of each level. Sign-off writes
# back the database that it read, which must be the build's final one.
FLAT_DIR := $(CHECKS)/flat_timing

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)/logs
	@for level in edge_channel baobab_tg; do \
	  cmp -s build/signoff/$$level/layout/final.odb build/$$level/6_final.odb \
	    || { echo "flat_timing: FAIL (sign-off of $$level did not read build/$$level/6_final.odb)"; exit 1; }; \
	done
	@sessions=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_splash -exit scripts/flat_timing.tcl \
	      > $(FLAT_DIR)/logs/$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	done; \
	status=0; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner openroad -exit -no_splash -threads 2 scripts/boundary_views.tcl \
	    > $(FLAT_DIR)/logs/views_$$corner.log 2>&1 || status=1; \
	  grep -h '^flat_timing' $(FLAT_DIR)/logs/views_$$corner.log || status=1; \
	done; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    grep -h '^flat_timing' $(FLAT_DIR)/logs/$${mode}_$$corner.log \
	      || { echo "flat_timing: $$mode $$corner stopped"; tail -n 3 $(FLAT_DIR)/logs/$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat_timing: FAIL"; exit 1; fi; \
	echo "flat_timing: PASS"

# Antennas by a stricter copy of the kit's deck
# The kit's deck passes most antennas on the nets across a partition's edge,
# since it counts a driver that only a higher metal joins. A run-time copy of
# the deck with that credit taken out is run on the block's GDS.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := $(CHECKS)/antenna

.PHONY: antenna-strict
antenna-strict:
	@mkdir -p $(ANTENNA_DIR)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@grep -q "has_diode', 0" $(ANTENNA_DIR)/strict.drc || { echo "antenna: FAIL (the deck's diode credit was not taken out)"; exit 1; }
	@rm -f $(ANTENNA_DIR)/$(BLOCK).lyrdb
	@klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=build/$(BLOCK)/6_final.gds -rd topcell=$(BLOCK) \
	  -rd report=$(CURDIR)/$(ANTENNA_DIR)/$(BLOCK).lyrdb > $(ANTENNA_DIR)/$(BLOCK).log 2>&1 \
	  || { echo "antenna: FAIL (deck stopped)"; tail -n 3 $(ANTENNA_DIR)/$(BLOCK).log; exit 1; }
	@python3 scripts/antenna_report.py $(ANTENNA_DIR)/$(BLOCK).lyrdb $(BLOCK)

# Sign-off's IR map of the port-buffer strip under the partitions
.PHONY: strip-ir
strip-ir:
	@mkdir -p $(CHECKS)
	@cmp -s build/signoff/baobab_tg/layout/final.odb build/baobab_tg/6_final.odb \
	  || { echo "strip_ir: FAIL (sign-off of baobab_tg did not read build/baobab_tg/6_final.odb)"; exit 1; }
	@DB=build/baobab_tg/6_final.odb IR_DIR=build/signoff/baobab_tg/ir openroad -exit -no_splash -threads 2 \
	  scripts/strip_ir.tcl > $(CHECKS)/strip_ir.log 2>&1; status=$$?; grep '^strip_ir' $(CHECKS)/strip_ir.log; exit $$status

# Power estimate of a stage on the workload's activity, for judging clock
# tree and placement changes before routing. The activity is the one that a
# sign-off run simulated (by default the last one of this block); registers,
# ports and macro pins match by name, and the rest is propagated.
POWER_STAGE ?= 4_cts
POWER_ACTIVITY ?= build/signoff/$(BLOCK)/activity/activity.tcl
POWER_DIR := $(CHECKS)/power

.PHONY: power-estimate
power-estimate:
	@mkdir -p $(POWER_DIR)
	@test -f $(POWER_ACTIVITY) || { echo "power: FAIL (no activity $(POWER_ACTIVITY))"; exit 1; }
	@BLOCK=$(BLOCK) POWER_DB=build/$(BLOCK)/$(POWER_STAGE).odb POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_DIR)/$(BLOCK)_$(POWER_STAGE).tsv \
	  openroad -exit -no_splash -threads 4 flow/power.tcl > $(POWER_DIR)/$(BLOCK)_$(POWER_STAGE).log 2>&1 \
	  || { echo "power: FAIL (estimate stopped)"; tail -n 3 $(POWER_DIR)/$(BLOCK)_$(POWER_STAGE).log; exit 1; }
	@sed -n '/^Group/,/^ *[0-9.]*% *[0-9.]*% *[0-9.]*%$$/p' $(POWER_DIR)/$(BLOCK)_$(POWER_STAGE).log
