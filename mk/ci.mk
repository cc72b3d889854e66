# ---------------------------------------------------------------------------
# Landing checks (the README's test command is `make ci`)

.PHONY: ci check-targets check-targets-selftest
ci:
	bash scripts/ci.sh

# Floorplan and scan targets on the placed partition
check-targets: build/$(BLOCK)/3_place.odb
	DB=build/$(BLOCK)/3_place.odb SETUP=blocks/$(BLOCK)/setup.tcl \
	  openroad -exit -no_splash -threads 4 scripts/check_targets.tcl

# The target check must fail on damaged copies: a table in the wrong
# orientation and an edge pin on the wrong side, and a floorplan whose outline
# is not the frozen one
check-targets-selftest: build/$(BLOCK)/2_floorplan.odb build/$(BLOCK)/3_place.odb
	mkdir -p build/$(BLOCK)/selftest
	DB=build/$(BLOCK)/3_place.odb BAD_DB=build/$(BLOCK)/selftest/bad_floorplan.odb \
	  openroad -exit -no_splash -threads 4 tests/cases/bad_floorplan.tcl > build/$(BLOCK)/selftest/damage.log 2>&1
	if DB=build/$(BLOCK)/selftest/bad_floorplan.odb SETUP=blocks/$(BLOCK)/setup.tcl \
	  openroad -exit -no_splash -threads 4 scripts/check_targets.tcl > build/$(BLOCK)/selftest/check.log 2>&1; then \
	  echo "check-targets-selftest: the target check passed a damaged floorplan"; exit 1; fi
	grep -q "FAIL .*orientation R0 (expected R90)" build/$(BLOCK)/selftest/check.log
	grep -q "FAIL signal pins off their planned edge: 1 " build/$(BLOCK)/selftest/check.log
	DB=build/$(BLOCK)/2_floorplan.odb BAD_DB=build/$(BLOCK)/selftest/bad_outline.odb \
	  openroad -exit -no_splash -threads 4 tests/cases/bad_outline.tcl > build/$(BLOCK)/selftest/outline_damage.log 2>&1
	if DB=build/$(BLOCK)/selftest/bad_outline.odb SETUP=blocks/$(BLOCK)/setup.tcl \
	  openroad -exit -no_splash -threads 4 scripts/check_targets.tcl > build/$(BLOCK)/selftest/outline_check.log 2>&1; then \
	  echo "check-targets-selftest: the target check passed an outline that is not the frozen one"; exit 1; fi
	grep -q "FAIL outline die " build/$(BLOCK)/selftest/outline_check.log
	echo "check-targets-selftest: both damaged floorplans failed as expected"
