# Tool commands for the flow

THREADS ?= 8
SDC_LIBRARY ?= /opt/signoff

# Synthesis: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACKBOX)
synthesize = gatesyn tools/synth.tcl top $(1) files $(2) sdc $(3) tech $(TECH_DIR) \
  out $(4) threads $(THREADS) sdc_dir $(SDC_LIBRARY) $(if $(5),blackbox $(5))

# Place and route: $(call layout,SCRIPT)
layout = laypnr -threads $(THREADS) -exit $(1)

# Routed repair hook, sourced by the routed repair stage
ROUTED_REPAIR := $(abspath tools/routed_repair.tcl)
export ROUTED_REPAIR

# Net layer ranges, sourced by the global routing stage
NET_LAYERS := $(abspath tools/net_layers.tcl)
export NET_LAYERS

# Repair aims, sourced wherever a stage reads the constraints
REPAIR_AIM := $(abspath tools/repair_aim.tcl)
export REPAIR_AIM

# Simulation: $(call simulate,FILE_LIST,TOP)
simulate = poppy sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2)

# Equivalence: $(call prove,JOB)
# The job file pins the checker's threads (key threads).
prove = eqcheck --config $(1)
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# Four-state simulation for the project's own regression: called as
# $(FOURSTATE_SIM) -f LIST --top TOP
FOURSTATE_SIM ?= poppy sim --threads 4
export FOURSTATE_SIM

# Simulation from a random start of every register of MODULE and below:
# $(call simulate_random_start,FILE_LIST,TOP,MODULE,DRAW)
simulate_random_start = poppy sim --threads 3 --build-threads 3 --two-state=random:$(4) \
  --two-state-module $(3) -f $(1) --top $(2)

# Gate-level simulation of a routed netlist from X, with the cells' timing off:
# called as $(GATE_SIM) -f LIST --top TOP
GATE_SIM ?= poppy sim --threads 3 --build-threads 3 -nospecify
export GATE_SIM
