# Equivalence of netlists with the RTL

# $(call equivalence,TOP,FILE_LIST,NETLIST,WORK_DIR,SETTINGS)
# SETTINGS are word pairs for equiv.tcl: blackbox, clocks, remove, constants,
# hints and budget (seconds).
EQUIV_THREADS ?= 4
equivalence = tclsh tools/equiv.tcl top $(1) files $(2) netlist $(3) work $(4) tech $(TECH_DIR) \
  threads $(EQUIV_THREADS) $(5)
