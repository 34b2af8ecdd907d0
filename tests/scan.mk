# Scan shift simulation of the routed levels

SCAN_DIR := build/scan
SCAN_TILE_NETLIST ?= build/twa_tile/final.v
SCAN_TOP_NETLIST ?= build/twa_top/final.v
SCAN_TILE_CHAINS ?= build/twa_tile/reports/scan_chains.txt
SCAN_TOP_CHAINS ?= build/twa_top/reports/scan_chains.txt
SCAN_SHIFT := python3 scripts/scan_shift.py

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-bad

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(SCAN_TILE_NETLIST)
	$(SCAN_SHIFT) --level twa_tile --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
	  --out $(SCAN_DIR)/twa_tile

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	$(SCAN_SHIFT) --level twa_top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS) --out $(SCAN_DIR)/twa_top

# Expect the tile with the last links of chains 1 and 2 swapped to fail in the
# simulation on exactly those chains, and a chain report with a bad line to fail.
SCAN_BAD := $(SCAN_DIR)/bad

scan-shift-bad: $(SCAN_TILE_NETLIST)
	@mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_bad/swap_links.py $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS) 1 2 $(SCAN_BAD)/twa_tile.v
	@if $(SCAN_SHIFT) --level twa_tile --netlist $(SCAN_BAD)/twa_tile.v --chains $(SCAN_TILE_CHAINS) \
	  --out $(SCAN_BAD)/swapped > $(SCAN_BAD)/swapped.log 2>&1; then \
	  echo "scan-shift-bad: the swapped chains passed"; exit 1; fi
	@for chain in 1 2; do \
	  grep -Eq "FAIL twa_tile chain $$chain: [0-9]+ bits, [1-9][0-9]* mismatches" $(SCAN_BAD)/swapped.log \
	    || { echo "scan-shift-bad: no mismatches on chain $$chain"; tail -20 $(SCAN_BAD)/swapped.log; exit 1; }; done
	@for chain in 0 3 4 5 6 7; do \
	  grep -q "pass twa_tile chain $$chain:" $(SCAN_BAD)/swapped.log \
	    || { echo "scan-shift-bad: chain $$chain did not pass"; tail -20 $(SCAN_BAD)/swapped.log; exit 1; }; done
	@grep -E '^scan: (FAIL|pass|twa_tile:)' $(SCAN_BAD)/swapped.log
	@if $(SCAN_SHIFT) --level twa_tile --netlist $(SCAN_TILE_NETLIST) --chains tests/cases/scan_bad/scan_chains.txt \
	  --out $(SCAN_BAD)/report > $(SCAN_BAD)/report.log 2>&1; then \
	  echo "scan-shift-bad: the bad chain report passed"; exit 1; fi
	@grep -q 'unparsed line' $(SCAN_BAD)/report.log \
	  || { echo "scan-shift-bad: no 'unparsed line' in $(SCAN_BAD)/report.log"; exit 1; }
	@grep 'unparsed line' $(SCAN_BAD)/report.log
	@echo "scan-shift-bad: failed as expected"
