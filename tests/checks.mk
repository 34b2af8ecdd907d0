# Routed netlist, SLVT and routed-stage checks

include tools/equiv.mk

CHECKS_DIR := $(BUILD)/checks
EQUIV_DIR := $(BUILD)/equiv
PENDING ?= signoff/pending

.PHONY: equiv equiv-bad slvt slvt-bad check-routed check-routed-bad $(addprefix equiv-,$(LEVELS)) \
  $(addprefix check-routed-,$(LEVELS))

# Equivalence of each routed netlist with its RTL
# The scan outputs read the stitched chains, which the RTL lacks, so they are
# compared at neither side, and scan_en is held low.
EQUIV_twa_tile := remove scan_out constants "scan_en 0" budget 1800
EQUIV_twa_top := blackbox twa_tile clocks "clk pclk" remove scan_out constants "scan_en 0" budget 3600

equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/final.v $(BUILD)/%/files.f
	@$(call equivalence,$*,$(BUILD)/$*/files.f,$<,$(EQUIV_DIR)/$*,hints $(BUILD)/$*/stages $(EQUIV_$*))

# A tile netlist with one gate changed must be found unequal.
equiv-bad: $(TILE)/final.v $(TILE)/files.f
	@mkdir -p $(EQUIV_DIR)/bad
	sed -f tests/cases/equiv_bad/mutation.sed $< > $(EQUIV_DIR)/bad/final.v
	@if cmp -s $< $(EQUIV_DIR)/bad/final.v; then echo "equiv-bad: the mutation changed nothing"; exit 1; fi
	@$(call equivalence,twa_tile,$(TILE)/files.f,$(EQUIV_DIR)/bad/final.v,$(EQUIV_DIR)/bad/twa_tile,hints $(TILE)/stages $(EQUIV_twa_tile)) \
	  > $(EQUIV_DIR)/bad.log 2>&1; status=$$?; cat $(EQUIV_DIR)/bad.log; \
	  if [ $$status -ne 1 ]; then echo "equiv-bad: expected exit 1 (not equivalent), got $$status"; exit 1; fi
	@echo "equiv-bad: failed as expected"

# SLVT share of each level
SLVT_FILE ?= final.v

slvt:
	@status=0; for level in $(LEVELS); do \
	  tclsh scripts/slvt_share.tcl $(BUILD)/$$level/$(SLVT_FILE) $$level || status=1; done; exit $$status

slvt-bad:
	@mkdir -p $(CHECKS_DIR)
	@if tclsh scripts/slvt_share.tcl tests/cases/slvt_bad/final.v slvt_bad > $(CHECKS_DIR)/slvt_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/slvt_bad.log; echo "slvt-bad: the bad netlist passed"; exit 1; fi
	@cat $(CHECKS_DIR)/slvt_bad.log
	@grep -q 'over the limit' $(CHECKS_DIR)/slvt_bad.log || { echo "slvt-bad: failed, but not on the share"; exit 1; }
	@echo "slvt-bad: failed as expected"

# Router DRC, wiring and slack after routing, against the pending list
check-routed: $(addprefix check-routed-,$(LEVELS))

$(addprefix check-routed-,$(LEVELS)): check-routed-%:
	@tclsh scripts/check_routed.tcl $(BUILD)/$* $* $(PENDING)

# Expect each fault of the bad case, the case to pass once all are waived,
# and unreadable reports to fail although waived.
check-routed-bad:
	@mkdir -p $(CHECKS_DIR)
	@if tclsh scripts/check_routed.tcl tests/cases/routed_bad bad tests/cases/routed_bad/pending \
	  > $(CHECKS_DIR)/routed_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/routed_bad.log; echo "check-routed-bad: the bad reports passed"; exit 1; fi
	@cat $(CHECKS_DIR)/routed_bad.log
	@for fault in 'router DRC: 3 violation(s): FAIL' 'wiring: 2 unrouted net(s): FAIL' \
	  'SS setup worst slack -12.4 ps, total -310.7 ps: FAIL' 'FF hold worst slack -3.5 ps, total -41.0 ps: FAIL'; do \
	  grep -qF "$$fault" $(CHECKS_DIR)/routed_bad.log || { echo "check-routed-bad: no '$$fault' in the report"; exit 1; }; done
	@tclsh scripts/check_routed.tcl tests/cases/routed_bad bad tests/cases/routed_bad/waived.pending \
	  > $(CHECKS_DIR)/routed_waived.log 2>&1 || { cat $(CHECKS_DIR)/routed_waived.log; \
	  echo "check-routed-bad: the waived faults still failed"; exit 1; }
	@if tclsh scripts/check_routed.tcl tests/cases/routed_unread unread tests/cases/routed_unread/pending \
	  > $(CHECKS_DIR)/routed_unread.log 2>&1; then \
	  cat $(CHECKS_DIR)/routed_unread.log; echo "check-routed-bad: the unreadable reports passed"; exit 1; fi
	@cat $(CHECKS_DIR)/routed_unread.log
	@for fault in 'report cut short' 'declares 3 nets and holds 2' 'INF' 'no FF setup slack' '6 report(s) or line(s)'; do \
	  grep -qF "$$fault" $(CHECKS_DIR)/routed_unread.log || { echo "check-routed-bad: no '$$fault' in the report"; exit 1; }; done
	@echo "check-routed-bad: failed as expected"
