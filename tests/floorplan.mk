# Floorplan and scan checks

TECH_DIR ?= build/tech
CHECK_FLOORPLAN = openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-bad

check-floorplan: check-floorplan-bad check-floorplan-tile check-floorplan-top

check-floorplan-tile: build/twa_tile/place.def
	@mkdir -p build/twa_tile/reports
	LEVEL=twa_tile DEF=$< TECH_DIR=$(TECH_DIR) $(CHECK_FLOORPLAN) > build/twa_tile/reports/check_floorplan.log 2>&1; \
	  status=$$?; grep '^floorplan\|^FLOORPLAN' build/twa_tile/reports/check_floorplan.log; exit $$status

check-floorplan-top: build/twa_top/place.def
	@mkdir -p build/twa_top/reports
	LEVEL=twa_top DEF=$< TECH_DIR=$(TECH_DIR) BLOCK_VIEWS=build/twa_tile/views $(CHECK_FLOORPLAN) > build/twa_top/reports/check_floorplan.log 2>&1; \
	  status=$$?; grep '^floorplan\|^FLOORPLAN' build/twa_top/reports/check_floorplan.log; exit $$status

# Expect the bad case to fail, and for its own faults rather than a missing file.
check-floorplan-bad: $(TECH_DIR)/tech.tcl
	@mkdir -p build/floorplan_bad
	@if LEVEL=twa_tile DEF=tests/cases/floorplan_bad/place.def SETTINGS=tests/cases/floorplan_bad/setup.tcl \
	  TECH_DIR=$(TECH_DIR) $(CHECK_FLOORPLAN) > build/floorplan_bad/check.log 2>&1; then \
	  echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	@for fault in 'not MY/R0' 'have no scan input' 'no scan flip-flops' 'not south' 'reach above M6' 'below 1 um' 'outside 48%'; do \
	  grep -q "$$fault" build/floorplan_bad/check.log || { echo "check-floorplan-bad: no '$$fault' in the report"; exit 1; }; done
	@echo "check-floorplan-bad: failed as expected"
