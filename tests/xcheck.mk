# Four-state check on a bad input

XCHECK_BAD_DIR := $(BUILD)/bench/xcheck_bad

# A result valid with no reset must leave an unknown control output.
.PHONY: xcheck-bad
xcheck-bad:
	@mkdir -p $(XCHECK_BAD_DIR)
	sed -f tests/cases/xcheck_bad/mutation.sed rtl/twa_east.sv > $(XCHECK_BAD_DIR)/twa_east.sv
	@if cmp -s rtl/twa_east.sv $(XCHECK_BAD_DIR)/twa_east.sv; then echo "xcheck-bad: the mutation changed nothing"; exit 1; fi
	@{ echo rtl/twa_pkg.sv; ls rtl/*.sv | grep -v -e '^rtl/twa_pkg.sv$$' -e '^rtl/twa_east.sv$$'; \
	  echo $(XCHECK_BAD_DIR)/twa_east.sv; ls tb/models/*.v; } > $(XCHECK_BAD_DIR)/rtl.f
	@$(FOURSTATE_SIM) -f $(XCHECK_BAD_DIR)/rtl.f tb/twa_xcheck_tb.sv --top twa_xcheck_tb \
	  > $(XCHECK_BAD_DIR)/run.log 2>&1; status=$$?; tail -n 3 $(XCHECK_BAD_DIR)/run.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'BENCH FAIL' $(XCHECK_BAD_DIR)/run.log; then \
	    echo "xcheck-bad: the bad design passed"; exit 1; fi
	@echo "xcheck-bad: failed as expected"
