# Flat timing, RC fit and RC correlation

RC_DIR := $(BUILD)/rc
FLAT_DIR := $(BUILD)/flat
RC_TABLE := $(FLOW_DIR)/tech/rc_fit.tcl
FLAT_CASE := tests/cases/flat_bad
TIMING_THREADS ?= 4

TIMING_TARGETS := clock-report fit-rc fit-rc-bad flat-timing flat-timing-SS flat-timing-FF flat-timing-bad \
  rc-correlation rc-correlation-twa_tile rc-correlation-twa_top rc-correlation-bad
.PHONY: $(TIMING_TARGETS)
$(TIMING_TARGETS): override THREADS := $(TIMING_THREADS)

# The corners and levels share extractions, so they run one at a time.
.NOTPARALLEL: flat-timing rc-correlation

# Extract a routed level once for each new database
# The via table is written last, so a run that stopped early leaves it older
# than the database and the level is extracted again.
define extract_level
	@test -f $(BUILD)/$(1)/final.odb || { echo "timing: missing $(BUILD)/$(1)/final.odb"; exit 1; }
	@if [ ! -f $(RC_DIR)/$(1).vias.txt ] || [ ! -f $(RC_DIR)/$(1).estimates.txt ] \
	  || [ $(BUILD)/$(1)/final.odb -nt $(RC_DIR)/$(1).vias.txt ]; then \
	  echo "timing: extracting $(1)"; mkdir -p $(RC_DIR); \
	  LEVEL=$(1) DATABASE=$(BUILD)/$(1)/final.odb OUT_DIR=$(RC_DIR) BLOCK_VIEWS=$(TILE)/views \
	    $(call layout,scripts/fit_rc.tcl) > $(RC_DIR)/$(1).extract.log 2>&1 \
	    || { tail -20 $(RC_DIR)/$(1).extract.log; exit 1; }; fi
endef

# Fit the layer table to the routed tile
fit-rc: $(TECH_DIR)/tech.tcl
	$(call extract_level,twa_tile)
	python3 scripts/fit_rc.py --level twa_tile --spef $(RC_DIR)/twa_tile.spef \
	  --wires $(RC_DIR)/twa_tile.wires.txt --vias $(RC_DIR)/twa_tile.vias.txt \
	  --estimates $(RC_DIR)/twa_tile.estimates.txt \
	  --platform "$$(echo 'source $(TECH_DIR)/tech.tcl; puts $$rc_file' | tclsh)" \
	  --table $(RC_TABLE) --report $(RC_DIR)/fit.txt

# Nets whose capacitance does not follow their length must fail the fit and
# leave no table.
fit-rc-bad: $(TECH_DIR)/tech.tcl
	@mkdir -p $(RC_DIR)
	@rm -f $(RC_DIR)/bad_table.tcl
	@if python3 scripts/fit_rc.py --level twa_tile --spef tests/cases/fit_rc_bad/twa_tile.spef \
	  --wires tests/cases/fit_rc_bad/twa_tile.wires.txt --vias tests/cases/fit_rc_bad/twa_tile.vias.txt \
	  --platform "$$(echo 'source $(TECH_DIR)/tech.tcl; puts $$rc_file' | tclsh)" \
	  --table $(RC_DIR)/bad_table.tcl --report $(RC_DIR)/bad_fit.txt > $(RC_DIR)/bad_fit.log 2>&1; then \
	  echo "fit-rc-bad: the scattered nets passed"; exit 1; fi
	@grep -q 'of signal C is below' $(RC_DIR)/bad_fit.log \
	  || { tail -5 $(RC_DIR)/bad_fit.log; echo "fit-rc-bad: failed for another reason"; exit 1; }
	@test ! -f $(RC_DIR)/bad_table.tcl || { echo "fit-rc-bad: a table was written"; exit 1; }
	@grep 'below' $(RC_DIR)/bad_fit.log
	@echo "fit-rc-bad: failed as expected"

# Compare estimated and extracted path delay at each level
# The routed database before the routed repair is compared, because that
# repair routes its global routes again without the wires that it keeps: at
# the top of route-4, a scan wire that followed a 113 um detour was estimated
# on a straight 17 um route, 23% off. A level that is not routed yet fails.
rc-correlation: rc-correlation-twa_tile rc-correlation-twa_top

ROUTED_RC_DIR := $(RC_DIR)/route

define extract_routed
	@test -f $(BUILD)/$(1)/route.odb || { echo "timing: missing $(BUILD)/$(1)/route.odb"; exit 1; }
	@if [ ! -f $(ROUTED_RC_DIR)/$(1).vias.txt ] || [ $(BUILD)/$(1)/route.odb -nt $(ROUTED_RC_DIR)/$(1).vias.txt ]; then \
	  echo "timing: extracting $(1) before the routed repair"; mkdir -p $(ROUTED_RC_DIR); \
	  LEVEL=$(1) DATABASE=$(BUILD)/$(1)/route.odb OUT_DIR=$(ROUTED_RC_DIR) BLOCK_VIEWS=$(TILE)/views \
	    $(call layout,scripts/fit_rc.tcl) > $(ROUTED_RC_DIR)/$(1).extract.log 2>&1 \
	    || { tail -20 $(ROUTED_RC_DIR)/$(1).extract.log; exit 1; }; fi
endef

correlate = LEVEL=$(1) DATABASE=$(BUILD)/$(1)/route.odb SPEF=$(ROUTED_RC_DIR)/$(1).spef RC_TABLE=$(2) \
  RECORD=$(3) SDC=$(SDC_$(1)) BLOCK_VIEWS=$(TILE)/views $(call layout,scripts/rc_correlation.tcl)

rc-correlation-twa_tile rc-correlation-twa_top: rc-correlation-%: $(TECH_DIR)/tech.tcl
	$(call extract_routed,$*)
	@$(call correlate,$*,$(RC_TABLE),$(RC_DIR)/$*.correlation.txt) > $(RC_DIR)/$*.correlation.log 2>&1; \
	  status=$$?; grep '^rc_correlation' $(RC_DIR)/$*.correlation.log; exit $$status

# A table with twice the capacitance must fail at the tile.
rc-correlation-bad: $(TECH_DIR)/tech.tcl
	$(call extract_routed,twa_tile)
	@if $(call correlate,twa_tile,tests/cases/rc_cap_doubled/rc_table.tcl,$(RC_DIR)/bad.correlation.txt) \
	  > $(RC_DIR)/bad.correlation.log 2>&1; then \
	  echo "rc-correlation-bad: the doubled capacitance passed"; exit 1; fi
	@grep -q '^rc_correlation: twa_tile FAIL' $(RC_DIR)/bad.correlation.log \
	  || { tail -5 $(RC_DIR)/bad.correlation.log; echo "rc-correlation-bad: failed for another reason"; exit 1; }
	@grep '^rc_correlation: twa_tile' $(RC_DIR)/bad.correlation.log
	@echo "rc-correlation-bad: failed as expected"

# Flat timing of the top with every tile copy, one corner a session
# The top's newest database is used, so a stage left over from an earlier run
# is passed over. Until the top is routed, its own wires are estimated as at
# that stage; before the tree its clocks are ideal.
top_databases = $(wildcard $(addprefix $(TOP)/,$(addsuffix .odb,final grt cts place)))
top_stage = $(basename $(notdir $(if $(top_databases),$(firstword $(shell ls -t $(top_databases))))))
estimate_final :=
estimate_grt := global_routing
estimate_cts := placement
estimate_place := placement
clocks_place := ideal

flat-timing: flat-timing-SS flat-timing-FF

flat-timing-SS flat-timing-FF: flat-timing-%: $(TECH_DIR)/tech.tcl
	@test -n "$(top_stage)" || { echo "flat-timing: no placed or routed database in $(TOP)"; exit 1; }
	@test -f $(TILE)/final.v || { echo "flat-timing: missing $(TILE)/final.v"; exit 1; }
	$(call extract_level,twa_tile)
	$(if $(estimate_$(top_stage)),$(call flat_estimate,$(top_stage)),$(call extract_level,twa_top))
	@mkdir -p $(FLAT_DIR)
	@CORNER=$* TILE_NETLIST=$(TILE)/final.v TILE_SPEF=$(RC_DIR)/twa_tile.spef \
	  $(if $(estimate_$(top_stage)), \
	    TOP_NETLIST=$(FLAT_DIR)/twa_top.$(top_stage).v TOP_SPEF=$(FLAT_DIR)/twa_top.$(top_stage).spef \
	    TOP_WIRES="estimated from $(top_stage).odb ($(estimate_$(top_stage)))", \
	    TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(RC_DIR)/twa_top.spef TOP_WIRES=extracted) \
	  CLOCKS=$(or $(clocks_$(top_stage)),propagated) SDC=$(TOP_SDC) TILE_SDC=$(TILE_SDC) \
	  REPORT=$(FLAT_DIR)/$*.txt $(call layout,scripts/flat_timing.tcl) > $(FLAT_DIR)/$*.log 2>&1; \
	  status=$$?; grep -E '^flat|FAIL' $(FLAT_DIR)/$*.log; exit $$status

define flat_estimate
	@if [ ! -f $(FLAT_DIR)/twa_top.$(1).spef ] || [ $(TOP)/$(1).odb -nt $(FLAT_DIR)/twa_top.$(1).spef ]; then \
	  mkdir -p $(FLAT_DIR); \
	  ESTIMATE=$(estimate_$(1)) DATABASE=$(TOP)/$(1).odb TOP_NETLIST=$(FLAT_DIR)/twa_top.$(1).v \
	    TOP_SPEF=$(FLAT_DIR)/twa_top.$(1).spef BLOCK_VIEWS=$(TILE)/views \
	    $(call layout,scripts/flat_timing.tcl) > $(FLAT_DIR)/twa_top.$(1).log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/twa_top.$(1).log; exit 1; }; \
	  grep '^flat_timing' $(FLAT_DIR)/twa_top.$(1).log; fi
endef

# The small case must pass with its own parasitics and constraints, and fail
# with a tile SPEF of other nets, one that does not parse, a clock too fast for
# it or a hold uncertainty above its hold slack.
flat_case = CORNER=SS TOP_NETLIST=$(FLAT_CASE)/top.v TOP_SPEF=$(FLAT_CASE)/top.spef \
  TILE_NETLIST=$(FLAT_CASE)/tile.v TILE_SPEF=$(FLAT_CASE)/$(2).spef SDC=$(FLAT_CASE)/$(3).sdc \
  TILE_SDC=$(FLAT_CASE)/top.sdc MAX_UNANNOTATED=0 REPORT=$(FLAT_DIR)/case_$(1).txt \
  $(call layout,scripts/flat_timing.tcl) > $(FLAT_DIR)/case_$(1).log 2>&1

FLAT_BAD_CASES := tile_bad:tile_bad:top:'lack parasitics' tile_broken:tile_broken:top:'does not read' \
  tight:tile:top_tight:'worst setup slack -[0-9.]* ps' hold:tile:top_hold:'worst hold slack -[0-9.]* ps'

flat-timing-bad: $(TECH_DIR)/tech.tcl
	@mkdir -p $(FLAT_DIR)
	@$(call flat_case,good,tile,top) || { tail -5 $(FLAT_DIR)/case_good.log; echo "flat-timing-bad: the good case failed"; exit 1; }
	@grep '^flat_timing: PASS' $(FLAT_DIR)/case_good.log
	@for case in $(FLAT_BAD_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; spef=$${rest%%:*}; rest=$${rest#*:}; \
	  sdc=$${rest%%:*}; reason=$${rest#*:}; \
	  if $(call flat_case,$$name,$$spef,$$sdc); then echo "flat-timing-bad: $$name passed"; exit 1; fi; \
	  grep -q "FAIL.*$$reason" $(FLAT_DIR)/case_$$name.log \
	    || { tail -3 $(FLAT_DIR)/case_$$name.log; echo "flat-timing-bad: $$name failed for another reason"; exit 1; }; \
	  grep 'FAIL' $(FLAT_DIR)/case_$$name.log; done
	@echo "flat-timing-bad: failed as expected"

# Clock arrival at the registers after the tree and on the routed database
CLOCK_DIR := $(BUILD)/clock
CLOCK_REPORTS := $(foreach level,$(LEVELS),$(foreach stage,cts final,$(foreach corner,SS FF,\
  $(CLOCK_DIR)/$(level).$(stage).$(corner).txt)))
wires_cts := placement
wires_final := extracted

.PHONY: clock-report
clock-report: $(CLOCK_REPORTS)

$(CLOCK_DIR)/%.txt: $(TECH_DIR)/tech.tcl
	@mkdir -p $(@D)
	@set -- $(subst ., ,$*); test -f $(BUILD)/$$1/$$2.odb || { echo "clock_report: missing $(BUILD)/$$1/$$2.odb"; exit 1; }; \
	  LEVEL=$$1 DATABASE=$(BUILD)/$$1/$$2.odb SDC=constraints/$$1.func.sdc CORNER=$$3 \
	  WIRES=$$(case $$2 in cts) echo $(wires_cts);; *) echo $(wires_final);; esac) REPORT=$@ \
	  BLOCK_VIEWS=$(TILE)/views $(call layout,scripts/clock_report.tcl) > $(@:.txt=.log) 2>&1; \
	  status=$$?; grep '^clock_report' $(@:.txt=.log); exit $$status
