# Equivalence of netlists with the RTL

# $(call equivalence,TOP,FILE_LIST,NETLIST,WORK_DIR,SETTINGS)
# SETTINGS are word pairs for equiv.tcl: blackbox, clocks, remove, constants,
# hints and budget (seconds).
EQUIV_THREADS ?= 4
equivalence = tclsh tools/equiv.tcl top $(1) files $(2) netlist $(3) work $(4) tech $(TECH_DIR) \
  threads $(EQUIV_THREADS) $(5)

# Mutants of the top that the benches leave, proved from reset
# Each run synthesizes the mutant, proves that netlist equal to the mutant
# and then to the RTL, both after the reset, with scan_en held low. Mutant 9
# is proved at the west band's ports with rst_n low for MUTANT_RESET_CYCLES
# cycles, mutant 113 at the top's. Run one target at a time, because each
# runs one checker.
MUTANT_DIR := $(BUILD)/mutants
MUTANT_THREADS ?= 2
MUTANT_BUDGET ?= 2400
MUTANT_RESET_CYCLES ?= 96
MUTANT_TOP_RESET_CYCLES ?= 64
MUTANT_WEST_RTL := rtl/twa_pkg.sv rtl/twa_sync.sv rtl/twa_clock_gate.sv rtl/twa_counter.sv rtl/twa_west.sv
MUTANT_9 := {rtl/twa_west.sv twa_west.sv 682 {(skid_valid & !skid_issue)} 1'b1}
MUTANT_9_BAD := {rtl/twa_west.sv twa_west.sv 682 {(skid_valid & !skid_issue)} 1'b0}

# Mutant 113 lives in lane 0 of tile 0 alone, so tile 0 becomes a renamed
# copy on both sides and the other seven tiles stay black boxes.
MUTANT_TOP_EDITS := {rtl/twa_top.sv twa_top.sv 169 {twa_tile u_tile_0} {twa_tile_zero u_tile_0}} \
  {rtl/twa_tile.sv twa_tile_zero.sv 3 {module twa_tile} {module twa_tile_zero}}
MUTANT_113 := $(MUTANT_TOP_EDITS) \
  {twa_tile_zero.sv twa_tile_zero.sv 350 {twa_lane u_lane} {twa_lane_zero \#(.FIRST(lane == 0)) u_lane}} \
  {rtl/twa_lane.sv twa_lane_zero.sv 3 {module twa_lane (} {module twa_lane_zero \#(parameter bit FIRST = 1'b0) (}} \
  {twa_lane_zero.sv twa_lane_zero.sv 150 {stage_valid <= '0;} {stage_valid <= FIRST ? {stage_valid[6:0], stream} : '0;}}

# $(call mutant_run,NAME,MUTANT)
mutant_run = tclsh tools/mutant_equiv.tcl top twa_west files $(MUTANT_DIR)/west.f work $(MUTANT_DIR)/$(1) \
  tech $(TECH_DIR) reset "rst_n 0" reset_cycles $(MUTANT_RESET_CYCLES) constants "scan_en 0" \
  threads $(MUTANT_THREADS) budget $(MUTANT_BUDGET) mutant "$(2)"

# $(call mutant_expect,NAME,EXIT,OUTCOME), right after a run
mutant_expect = status=$$?; if [ $$status -eq $(2) ]; then echo "$(1): PASS, $(3) as expected"; \
  else echo "$(1): FAIL, expected exit $(2) ($(3)), got exit $$status"; exit 1; fi

.PHONY: mutant-proofs mutant-9 mutant-9-bad mutant-113

# Run the proof and the bad case one after the other
mutant-proofs:
	@status=0; $(MAKE) --no-print-directory mutant-9 || status=1; \
	  $(MAKE) --no-print-directory mutant-9-bad || status=1; \
	  if [ $$status -eq 0 ]; then echo "mutant-proofs: PASS"; else echo "mutant-proofs: FAIL"; fi; exit $$status

# Prove mutant 9 (skid term stuck at 1) equal to the RTL
mutant-9: $(MUTANT_DIR)/west.f $(TECH_DIR)/tech.tcl
	@$(call mutant_run,mutant-9,$(MUTANT_9)); $(call mutant_expect,mutant-9,0,equivalent)

# Refute the same term stuck at 0, which changes wr_ready
mutant-9-bad: $(MUTANT_DIR)/west.f $(TECH_DIR)/tech.tcl
	@$(call mutant_run,mutant-9-bad,$(MUTANT_9_BAD)); $(call mutant_expect,mutant-9-bad,1,not equivalent)

# Prove mutant 113 (stage_valid of lane 0 in tile 0 without its reset) at the top
mutant-113: $(MUTANT_DIR)/top.f $(TECH_DIR)/tech.tcl
	@tclsh tools/mutant_equiv.tcl top twa_top files $(MUTANT_DIR)/top.f work $(MUTANT_DIR)/mutant-113 \
	  tech $(TECH_DIR) reset "rst_n 0 presetn 0" reset_cycles $(MUTANT_TOP_RESET_CYCLES) constants "scan_en 0" \
	  clocks "clk pclk" blackbox twa_tile macros 1 threads $(MUTANT_THREADS) budget $(MUTANT_BUDGET) \
	  golden_edits "$(MUTANT_TOP_EDITS)" mutant "$(MUTANT_113)"; $(call mutant_expect,mutant-113,0,equivalent)

$(MUTANT_DIR)/top.f: $(RTL)
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $^) > $@

$(MUTANT_DIR)/west.f: $(MUTANT_WEST_RTL)
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $^) > $@
