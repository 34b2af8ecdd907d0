# Malegaon-TWA layout flow

include tools/tools.mk

BUILD := build
TECH_DIR := $(BUILD)/tech
FLOW_DIR := flow
TILE := $(BUILD)/twa_tile
TOP := $(BUILD)/twa_top

RTL := rtl/twa_pkg.sv $(filter-out rtl/twa_pkg.sv,$(sort $(wildcard rtl/twa_*.sv)))
TOP_UNITS := $(addprefix rtl/,twa_top.sv twa_west.sv twa_spine.sv twa_reduce.sv twa_fadd.sv \
  twa_east.sv twa_apb.sv twa_cdc.sv twa_counter.sv)
TILE_RTL ?= $(filter-out $(TOP_UNITS),$(RTL))
TOP_RTL ?= $(RTL)
TILE_SDC ?= constraints/twa_tile.func.sdc
TOP_SDC ?= constraints/twa_top.func.sdc

TILE_VIEWS := $(TILE)/views/twa_tile.lef $(foreach corner,SS TT FF,$(TILE)/views/twa_tile_$(corner).lib)
COMMON := $(TECH_DIR)/tech.tcl $(FLOW_DIR)/lib/common.tcl $(FLOW_DIR)/tech/rc_fit.tcl

export TECH_DIR FLOW_DIR

.PHONY: all tech place route views images \
  tile-synth tile-floorplan tile-scan tile-stitch tile-place tile-cts tile-grt tile-route tile-eco tile-final \
  tile-gds tile-views tile-image \
  top-synth top-floorplan top-scan top-stitch top-place top-cts top-grt top-route top-eco top-final \
  top-gds top-image clean-tile clean-top

all: place

# Keep every stage's database, so that a change reruns only the stages behind it
.SECONDARY:

tech: $(TECH_DIR)/tech.tcl
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-scan: $(TILE)/scan.odb
tile-stitch: $(TILE)/stitch.odb
tile-place: $(TILE)/place.def
tile-cts: $(TILE)/cts.odb
tile-grt: $(TILE)/grt.odb
tile-route: $(TILE)/route.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.def
tile-gds: $(TILE)/final.gds
tile-views: $(TILE_VIEWS)
tile-image: $(TILE)/reports/place.png
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-stitch: $(TOP)/stitch.odb
top-place: $(TOP)/place.def
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.def
top-gds: $(TOP)/final.gds
top-image: $(TOP)/reports/place.png
place: tile-place top-place
route: tile-gds tile-views top-gds
views: tile-views
images: tile-image top-image

# Technology set-up and approved cells
$(TECH_DIR)/tech.tcl: $(FLOW_DIR)/tech/make_tech.tcl
	tclsh $< $(TECH_DIR)

# Synthesis, the tile alone and the top around a black-box tile
$(BUILD)/%/files.f:
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $^) > $@

$(TILE)/files.f: $(TILE_RTL)
$(TOP)/files.f: $(TOP_RTL)

$(TILE)/synth.v: $(TILE)/files.f $(TILE_RTL) $(TILE_SDC) tools/synth.tcl $(TECH_DIR)/tech.tcl
	$(call synthesize,twa_tile,$<,$(TILE_SDC),$(TILE)) > $(TILE)/synth.log 2>&1 \
	  || (tail -40 $(TILE)/synth.log; exit 1)
	@tail -12 $(TILE)/synth.log

$(TOP)/synth.v: $(TOP)/files.f $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TECH_DIR)/tech.tcl
	$(call synthesize,twa_top,$<,$(TOP_SDC),$(TOP),twa_tile) > $(TOP)/synth.log 2>&1 \
	  || (tail -40 $(TOP)/synth.log; exit 1)
	@tail -12 $(TOP)/synth.log

# Layout stages, a database each
run_stage = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=$(2) \
  BLOCK_VIEWS=$(TILE)/views $(call layout,$(FLOW_DIR)/stages/$(3).tcl) \
  > $(BUILD)/$(1)/$(or $(4),$(3)).log 2>&1 || (tail -40 $(BUILD)/$(1)/$(or $(4),$(3)).log; exit 1)

$(TILE)/floorplan.odb: $(TILE)/synth.v $(TILE_SDC) $(COMMON) $(FLOW_DIR)/stages/floorplan.tcl \
  $(FLOW_DIR)/twa_tile/setup.tcl $(FLOW_DIR)/twa_tile/floorplan.tcl
	$(call run_stage,twa_tile,$(TILE_SDC),floorplan)
	@grep '^floorplan:' $(TILE)/floorplan.log

$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP_SDC) $(TILE_VIEWS) $(COMMON) $(FLOW_DIR)/stages/floorplan.tcl \
  $(FLOW_DIR)/twa_top/setup.tcl $(FLOW_DIR)/twa_top/floorplan.tcl
	$(call run_stage,twa_top,$(TOP_SDC),floorplan)
	@grep '^floorplan:' $(TOP)/floorplan.log

$(BUILD)/%/scan.odb: $(BUILD)/%/floorplan.odb $(COMMON) $(FLOW_DIR)/stages/scan.tcl $(FLOW_DIR)/lib/scan.tcl \
  $(FLOW_DIR)/%/setup.tcl
	$(call run_stage,$*,none,scan)
	@grep '^scan:' $(BUILD)/$*/scan.log

# Chains are stitched by location after a first global placement.
# A change of constraints reruns each level from its floorplan.
SDC_twa_tile := $(TILE_SDC)
SDC_twa_top := $(TOP_SDC)

$(BUILD)/%/stitch.odb: $(BUILD)/%/scan.odb $(COMMON) $(FLOW_DIR)/stages/stitch.tcl $(FLOW_DIR)/lib/scan.tcl \
  $(FLOW_DIR)/%/clock.tcl $(FLOW_DIR)/%/setup.tcl
	$(call run_stage,$*,$(SDC_$*),stitch)
	@grep -E '^(scan|global_place):' $(BUILD)/$*/stitch.log

$(BUILD)/%/place.odb $(BUILD)/%/place.def &: $(BUILD)/%/stitch.odb $(COMMON) $(FLOW_DIR)/stages/place.tcl \
  $(FLOW_DIR)/%/clock.tcl $(FLOW_DIR)/%/eco.tcl $(FLOW_DIR)/%/setup.tcl
	$(call run_stage,$*,$(SDC_$*),place)
	@grep -E '^place:' $(BUILD)/$*/place.log

# Clock tree, routing and the final database
$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb $(COMMON) $(FLOW_DIR)/stages/cts.tcl $(FLOW_DIR)/lib/clock.tcl \
  $(FLOW_DIR)/%/clock.tcl $(FLOW_DIR)/%/setup.tcl
	$(call run_stage,$*,$(SDC_$*),cts)
	@grep -E '^(tree|cts):' $(BUILD)/$*/cts.log

$(BUILD)/%/grt.odb: $(BUILD)/%/cts.odb $(COMMON) $(FLOW_DIR)/stages/grt.tcl $(FLOW_DIR)/%/clock.tcl \
  $(FLOW_DIR)/%/setup.tcl $(NET_LAYERS)
	$(call run_stage,$*,$(SDC_$*),grt)
	@grep -E '^(global_route|grt):' $(BUILD)/$*/grt.log

$(BUILD)/%/route.odb: $(BUILD)/%/grt.odb $(COMMON) $(FLOW_DIR)/stages/route.tcl $(FLOW_DIR)/%/clock.tcl \
  $(FLOW_DIR)/%/setup.tcl
	$(call run_stage,$*,$(SDC_$*),route)
	@grep -E '^route:' $(BUILD)/$*/route.log

# Repair of the last misses on the routed database
$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb $(COMMON) $(FLOW_DIR)/stages/eco.tcl $(ROUTED_REPAIR) \
  $(FLOW_DIR)/lib/clock.tcl $(FLOW_DIR)/%/clock.tcl $(FLOW_DIR)/%/setup.tcl
	$(call run_stage,$*,$(SDC_$*),eco)
	@grep -E '^(eco_start|eco):' $(BUILD)/$*/eco.log

$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v &: $(BUILD)/%/eco.odb $(COMMON) \
  $(FLOW_DIR)/stages/final.tcl
	$(call run_stage,$*,none,final)
	@grep -E '^final:' $(BUILD)/$*/final.log

# GDS merge, the tile's own GDS inside the top's
merge_gds = klayout -zz -r $(FLOW_DIR)/stages/gds.py -rd tech=$(TECH_DIR)/tech.tcl \
  -rd def_file=$(1)/final.def -rd out=$(1)/final.gds -rd block_lefs="$(2)" -rd block_gds="$(3)" \
  > $(1)/gds.log 2>&1 || (tail -20 $(1)/gds.log; exit 1)

$(TILE)/final.gds: $(TILE)/final.def $(FLOW_DIR)/stages/gds.py
	$(call merge_gds,$(TILE))
	@tail -3 $(TILE)/gds.log

$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds $(TILE)/views/twa_tile.lef $(FLOW_DIR)/stages/gds.py
	$(call merge_gds,$(TOP),$(TILE)/views/twa_tile.lef,$(TILE)/final.gds)
	@tail -3 $(TOP)/gds.log

# Tile views for the top, one corner a session
# The constraints lose set_driving_cell, which would count the clock port's
# driver into every arc of the model.
$(TILE)/views/views.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@

$(TILE)/views/twa_tile_%.lib: $(TILE)/final.odb $(TILE)/views/views.sdc $(COMMON) $(FLOW_DIR)/stages/views.tcl
	CORNER=$* $(call run_stage,twa_tile,$(TILE)/views/views.sdc,views,views_$*)

$(TILE)/views/twa_tile.lef: $(TILE)/views/twa_tile_SS.lib

# Pictures of the placed levels
$(BUILD)/%/reports/place.png: $(BUILD)/%/place.def $(FLOW_DIR)/stages/image.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* BLOCK_VIEWS=$(TILE)/views QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(FLOW_DIR)/stages/image.tcl > $(BUILD)/$*/image.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/image.log; exit 1)

clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)

include flow/handoff.mk
include tests/floorplan.mk

# Checks run in continuous integration
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,mutants
LEVELS := twa_tile twa_top

.PHONY: ci check-tools function early regress $(addprefix function-,$(LEVELS)) $(addprefix early-,$(LEVELS))

check-tools:
	@for tool in $(TOOL_COMMANDS) signoff openroad; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "check-tools: $$tool not found"; exit 1; }; done
	@echo "check-tools: all tools found"

function: $(addprefix function-,$(LEVELS))

$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/$*.function

early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/place.def
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/ci/$*.early

regress:
	bash tests/run_lanes.sh

# Top testbench once from a random start of every register of twa_top
RANDOM_START ?= 1
RANDOM_START_RUN ?= +test=random +seed=1
RANDOM_START_DIR := $(BUILD)/bench/random_start

.PHONY: bench-random-start
bench-random-start:
	@mkdir -p $(RANDOM_START_DIR)
	@{ echo rtl/twa_pkg.sv; ls rtl/*.sv | grep -v '^rtl/twa_pkg.sv$$'; ls tb/models/*.v; \
	  echo model/twa_model_pkg.sv; echo tb/twa_bench_pkg.sv; } > $(RANDOM_START_DIR)/files.f
	@echo "bench-random-start: draw $(RANDOM_START), $(RANDOM_START_RUN)"
	@$(call simulate_random_start,$(RANDOM_START_DIR)/files.f,twa_top_tb,twa_top,$(RANDOM_START)) \
	  tb/twa_top_tb.sv $(RANDOM_START_RUN) > $(RANDOM_START_DIR)/run.log 2>&1; status=$$?; \
	  grep -i -w -A1 -m 4 'error' $(RANDOM_START_DIR)/run.log; tail -n 2 $(RANDOM_START_DIR)/run.log; \
	  last=$$(grep -E 'BENCH (PASS|FAIL)' $(RANDOM_START_DIR)/run.log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    echo "bench-random-start: FAILED, exit $$status (see $(RANDOM_START_DIR)/run.log)"; exit 1; fi
	@echo "bench-random-start: passed"

# CI lanes
# The layout, the function runs and the other checks are three lanes that run
# side by side, one part at a time in each. The layout keeps THREADS (6 in
# .ci/run), so 5 sign-off jobs and 4 threads for every other part fill the 15
# cores.
CI_FUNCTION_JOBS := 5
CI_CHECK_THREADS := 4
CI_LOGS := $(BUILD)/ci/logs

CI_LAYOUT := tech tile-place tile-final tile-views top-place top-final top-gds
CI_FUNCTION := function-twa_top function-twa_tile
CI_CHECKS := margins-bad slvt-bad check-routed-bad check-floorplan-bad fit-rc-bad flat-timing-bad \
  xcheck-bad early-twa_tile check-floorplan-tile equiv-twa_tile check-routed-twa_tile scan-shift-bad \
  regress early-twa_top check-floorplan-top check-routed-twa_top equiv-twa_top
CI_PARTS := $(CI_LAYOUT) $(CI_FUNCTION) $(CI_CHECKS)

.PHONY: ci-parts $(addprefix ci-,$(CI_PARTS))

# Parts whose goals differ from their names
# The lane regression builds its benches with THREADS jobs.
ci_goals_tile-views := tile-views tile-gds tile-image
ci_goals_top-gds := top-gds top-image
ci_goals_regress := regress THREADS=$(CI_CHECK_THREADS)

# $(call ci_run,PART,GOALS)
# Each part gets a make of its own with -j1. A make that shared the jobserver
# would take a lane's free slot and start a second layout stage beside the
# first. The last line of the part's log gives its exit status.
# $(call lane_run,NAME,LOGS,PART,GOALS) serves the sign-off lanes too.
lane_run = mkdir -p $(2); echo "$(1): $(3) started $$(date +%T)"; \
  $(MAKE) -j1 --no-print-directory $(4) > $(2)/$(3).log 2>&1; status=$$?; \
  echo "$(1): $(3) exit $$status" >> $(2)/$(3).log; \
  if [ $$status -eq 0 ]; then echo "$(1): $(3) passed $$(date +%T)"; \
  else echo "$(1): $(3) FAILED $$(date +%T), see $(2)/$(3).log"; fi
ci_run = $(call lane_run,ci,$(CI_LOGS),$(1),$(2))

# A failed layout part stops its lane and the checks that read its files. A
# failed check lets its lane go on, and the summary fails the run.
$(addprefix ci-,$(CI_LAYOUT)): ci-%:
	+@$(call ci_run,$*,$(or $(ci_goals_$*),$*)); exit $$status

$(addprefix ci-,$(CI_FUNCTION)): ci-%:
	+@$(call ci_run,$*,$* SIGNOFF_JOBS=$(CI_FUNCTION_JOBS))

$(addprefix ci-,$(CI_CHECKS)): ci-%:
	+@$(call ci_run,$*,$(or $(ci_goals_$*),$*) SIGNOFF_JOBS=$(CI_CHECK_THREADS) \
	  EQUIV_THREADS=$(CI_CHECK_THREADS) TIMING_THREADS=$(CI_CHECK_THREADS))

# Order within each lane
# $(call ci_chain,PARTS,PREFIX): PREFIX is ci unless given.
ci_chain = $(if $(word 2,$(1)),$(eval $(or $(2),ci)-$(word 2,$(1)): | $(or $(2),ci)-$(firstword $(1))) \
  $(call ci_chain,$(wordlist 2,$(words $(1)),$(1)),$(2)))
$(call ci_chain,$(CI_LAYOUT))
$(call ci_chain,$(CI_FUNCTION))
$(call ci_chain,$(CI_CHECKS))

# Checks after the stages they read
ci-check-floorplan-bad ci-fit-rc-bad ci-flat-timing-bad: ci-tech
ci-early-twa_tile ci-check-floorplan-tile: ci-tile-place
ci-equiv-twa_tile ci-check-routed-twa_tile ci-scan-shift-bad: ci-tile-final
ci-early-twa_top ci-check-floorplan-top: ci-top-place
ci-check-routed-twa_top ci-equiv-twa_top: ci-top-final

ci-parts: $(addprefix ci-,$(CI_PARTS))

# Summary of the parts
# A part that crashed leaves no status line, and one that never started leaves
# no log. Both fail the run.
# $(call lane_summary,NAME,LOGS,PARTS)
lane_summary = failed=0; for part in $(3); do log=$(2)/$$part.log; \
	  if [ ! -f $$log ]; then echo "$(1): $$part did not run, no $$log"; failed=1; \
	  elif [ "$$(tail -n 1 $$log)" != "$(1): $$part exit 0" ]; then \
	    echo "$(1): $$part FAILED, end of $$log:"; tail -n 40 $$log; failed=1; fi; done; \
	if [ $$failed -ne 0 ]; then echo "$(1): FAILED"; exit 1; fi; \
	echo "$(1): all $(words $(3)) parts passed"

ci: check-tools
	@rm -rf $(CI_LOGS)
	-$(MAKE) -k -j 3 --no-print-directory ci-parts
	@$(call lane_summary,ci,$(CI_LOGS),$(CI_PARTS))

# Every level from a clean checkout to GDS, the whole sign-off command at each
# level, and the project's own checks, in three lanes as in CI. The tile's
# sign-off runs beside the top's layout, and the top's waits for the tile's,
# which must have judged the GDS that the top merges. The checks run beside
# the top's sign-off. Each part runs even when one before it fails, unless it
# reads a layout that failed, and the target fails if any part did.
SIGNOFF_CHECKS := margins scan-shift flat-timing rc-correlation slvt equiv check-routed clock-report regress
SIGNOFF_FLAGS ?= --record
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_LAYOUT := tile-layout top-layout
SIGNOFF_RUNS := $(addprefix level-,$(LEVELS))
SIGNOFF_PARTS := $(SIGNOFF_LAYOUT) $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS)

signoff_goals_tile-layout := tech tile-gds tile-views tile-image
signoff_goals_top-layout := top-gds top-image

.PHONY: signoff signoff-parts $(addprefix signoff-level-,$(LEVELS)) \
  $(addprefix signoff-part-,$(SIGNOFF_PARTS))

# One level's whole sign-off run
$(addprefix signoff-level-,$(LEVELS)): signoff-level-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$* $(SIGNOFF_FLAGS)

$(addprefix signoff-part-,$(SIGNOFF_LAYOUT)): signoff-part-%:
	+@$(call lane_run,signoff,$(SIGNOFF_LOGS),$*,$(signoff_goals_$*)); exit $$status

$(addprefix signoff-part-,$(SIGNOFF_RUNS)): signoff-part-level-%:
	+@$(call lane_run,signoff,$(SIGNOFF_LOGS),level-$*,signoff-level-$*); \
	  grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/level-$*.log | tail -n 1 || true

$(addprefix signoff-part-,$(SIGNOFF_CHECKS)): signoff-part-%:
	+@$(call lane_run,signoff,$(SIGNOFF_LOGS),$*,$(or $(ci_goals_$*),$*) \
	  EQUIV_THREADS=$(CI_CHECK_THREADS) TIMING_THREADS=$(CI_CHECK_THREADS))

# Order of the lanes
signoff-part-top-layout: | signoff-part-tile-layout
signoff-part-level-twa_tile: | signoff-part-tile-layout
signoff-part-level-twa_top: | signoff-part-top-layout signoff-part-level-twa_tile
signoff-part-$(firstword $(SIGNOFF_CHECKS)): | signoff-part-top-layout
$(call ci_chain,$(addprefix part-,$(SIGNOFF_CHECKS)),signoff)

signoff-parts: $(addprefix signoff-part-,$(SIGNOFF_PARTS))

signoff: check-tools
	@rm -rf $(SIGNOFF_LOGS)
	-$(MAKE) -k -j 3 --no-print-directory signoff-parts
	@$(call lane_summary,signoff,$(SIGNOFF_LOGS),$(SIGNOFF_PARTS))

# Tile size at each lane count, for the choice of LANES
LANE_COUNTS := 1 2 3

.PHONY: size-lanes
size-lanes: $(foreach lanes,$(LANE_COUNTS),$(BUILD)/lanes/$(lanes)/synth.v)
	@for lanes in $(LANE_COUNTS); do \
	  printf 'LANES=%s ' $$lanes; grep -E '^cells ' $(BUILD)/lanes/$$lanes/reports/synth_results.txt; done

$(BUILD)/lanes/%/synth.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl $(TECH_DIR)/tech.tcl
	@mkdir -p $(@D)
	printf '`define TWA_LANES %s\n' $* > $(@D)/lanes.svh
	printf '%s\n' $(abspath $(@D)/lanes.svh $(TILE_RTL)) > $(@D)/files.f
	$(call synthesize,twa_tile,$(@D)/files.f,$(TILE_SDC),$(@D)) > $(@D)/synth.log 2>&1 \
	  || (tail -40 $(@D)/synth.log; exit 1)

# Pictures of the routed levels for the README
# doc/images/twa_top_route.png and twa_tile_route.png are generated by this
# target and committed.
.PHONY: readme-image
readme-image: $(TOP)/final.def $(TILE)/final.def $(FLOW_DIR)/stages/image.tcl
	@mkdir -p doc/images
	for level in twa_top twa_tile; do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level BLOCK_VIEWS=$(TILE)/views IMAGE_DEF=final.def \
	    IMAGE_FILE=doc/images/$${level}_route.png IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    openroad -exit $(FLOW_DIR)/stages/image.tcl > $(BUILD)/$$level/readme_image.log 2>&1 \
	    || { tail -20 $(BUILD)/$$level/readme_image.log; exit 1; }; done

# Setup margins after placement, tree, global route and extraction
.PHONY: margins margins-bad
margins:
	@status=0; for level in $(LEVELS); do \
	  tclsh scripts/stage_margins.tcl $(BUILD)/$$level/reports $$level || status=1; done; exit $$status

# The check must fail on a report it cannot read.
margins-bad:
	@if tclsh scripts/stage_margins.tcl tests/cases/margins_bad bad; then \
	  echo "margins-bad: the bad reports passed"; exit 1; fi
	@echo "margins-bad: failed as expected"
include tests/scan.mk
include tests/checks.mk
include tests/timing.mk
include tests/xcheck.mk
