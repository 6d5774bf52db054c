ASSERTIONS_DIR := build/tests/assertions
ASSERTION_RUNS := workload convergent directed bank_starvation fp_corners fill_readout enables core_reset cfg_reset random_1 random_2 random_3 random_4
ASSERTION_FILES = $(RTL_FILES) $(sort $(wildcard tb/cells/*.sv tests/models/*.sv)) tb/albite_eu_tb.sv

.PHONY: test-assertions

# The testbench on the RTL in four-state simulation with assertions active.
# Behind the gated clock the SRAM model keeps its last read data, so a use of
# stale data can pass the data checks and only an assertion catches it. A run
# passes when the simulator exits 0, which a failed assertion prevents, and
# its log holds the testbench's pass line.
test-assertions:
	rm -rf $(ASSERTIONS_DIR) && mkdir -p $(ASSERTIONS_DIR)
	@test -n "$(ASSERTION_RUNS)" || { echo "no runs"; exit 1; }; \
	failed=0; \
	for run in $(ASSERTION_RUNS); do \
	  case $$run in \
	    random_*) plusargs="+test=random +seed=$${run#random_}" ;; \
	    *) plusargs="+test=$$run" ;; \
	  esac; \
	  printf '%s\n' $(ASSERTION_FILES) $$plusargs > $(ASSERTIONS_DIR)/$$run.f; \
	  $(call four_state_simulation,$(ASSERTIONS_DIR)/$$run.f,albite_eu_tb,$(ASSERTIONS_DIR)/$$run.log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(ASSERTIONS_DIR)/$$run.log; then \
	    echo "$$run: PASS"; \
	  else \
	    echo "$$run: FAIL, exit status $$status"; \
	    grep -v '^FIGURE' $(ASSERTIONS_DIR)/$$run.log | head -n 12 | sed "s/^/$$run: /"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "test-assertions: $$failed of $(words $(ASSERTION_RUNS)) runs failed"; \
	test $$failed -eq 0
