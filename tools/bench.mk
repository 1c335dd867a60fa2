# bench runs in four states, with the input check and the parity run
FOUR_STATE_DIR = build/four-state
FOUR_STATE_JOBS ?= 4
FOUR_STATE_SECONDS ?= 600
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(p.split("=", 1)[1] for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)
FOUR_STATE_RUNS = $(BENCH_RUNS) parity
four_state_sim = timeout $(FOUR_STATE_SECONDS) $(SIM_EXE) sim -DFUNCTIONAL --timescale 1ns/1ps $(SRAM_MODELS) $(CELL_MODELS) \
  $(RTL_FILES) $(BENCH_FILES) tb/icm_fault_injector.sv tb/icm_input_check.sv --top icm_tb --seed 1

# a run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL; a time-out exits 124
four_state_passed = test "$$(cat $(1).exit)" = 0 && test "$$(tail -n 1 $(1).log)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(1).log

.PHONY: four-state-bench
four-state-bench: $(RTL_FILES) $(BENCH_FILES) tb/icm_fault_injector.sv tb/icm_input_check.sv
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(FOUR_STATE_RUNS) parity_dry input_check_probe | xargs -P $(FOUR_STATE_JOBS) -I{} sh -c \
	  'case {} in parity_dry) args="+test=parity +parity_dry";; input_check_probe) args="+test=latency +input_check_probe";; *) args="+test={}";; esac; \
	   start=$$(date +%s%N); $(four_state_sim) $$args > $(FOUR_STATE_DIR)/{}.log 2>&1; echo $$? > $(FOUR_STATE_DIR)/{}.exit; \
	   echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(FOUR_STATE_DIR)/{}.ms'
	failed=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  if $(call four_state_passed,$(FOUR_STATE_DIR)/$$run); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-5s %-12s %6.1f s  %s\n' $$verdict $$run $$(awk "BEGIN { print $$(cat $(FOUR_STATE_DIR)/$$run.ms) / 1000 }") \
	    "$$(grep -m 1 'BENCH FAIL' $(FOUR_STATE_DIR)/$$run.log)"; \
	done; \
	if $(call four_state_passed,$(FOUR_STATE_DIR)/parity_dry); then echo "parity run passed with no fault injected"; failed=1; fi; \
	if ! grep -q "unknown input" $(FOUR_STATE_DIR)/input_check_probe.log || \
	   { $(call four_state_passed,$(FOUR_STATE_DIR)/input_check_probe); }; then echo "input check missed an unknown input"; failed=1; fi; \
	test $$failed = 0
	@echo "four-state-bench: every run passes in four states, a parity run with no fault and an unknown input both fail"

# unit benches: lint, synthesis front end and directed runs of every unit, one script a group
UNIT_BENCH_DIR = build/unit-bench
UNIT_BENCH_SECONDS ?= 1200
UNIT_BENCH_GROUPS = leaf control bank fabric

# a group passes on exit 0 with a last line of passes and no failure; a time-out exits 124
unit_bench_passed = test "$$(cat $(1).exit)" = 0 && tail -n 1 $(1).log | grep -Eq '^(unit-[a-z]+: )?[1-9][0-9]* passed, 0 failed$$'

.PHONY: unit-bench
unit-bench:
	rm -rf $(UNIT_BENCH_DIR)
	mkdir -p $(UNIT_BENCH_DIR)
	for group in $(UNIT_BENCH_GROUPS); do \
	  start=$$(date +%s%N); \
	  BANK_BENCH_OUT=$(CURDIR)/$(UNIT_BENCH_DIR)/bank CONTROL_BENCH_OUT=$(CURDIR)/$(UNIT_BENCH_DIR)/control \
	  FABRIC_BENCH_OUT=$(CURDIR)/$(UNIT_BENCH_DIR)/fabric LEAF_BENCH_OUT=$(CURDIR)/$(UNIT_BENCH_DIR)/leaf \
	    timeout $(UNIT_BENCH_SECONDS) tests/unit/icm_$${group}_run.sh > $(UNIT_BENCH_DIR)/$$group.log 2>&1; \
	  echo $$? > $(UNIT_BENCH_DIR)/$$group.exit; \
	  echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(UNIT_BENCH_DIR)/$$group.ms; \
	done
	failed=0; \
	for group in $(UNIT_BENCH_GROUPS); do \
	  if $(call unit_bench_passed,$(UNIT_BENCH_DIR)/$$group); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-5s %-8s %6.1f s  %s\n' $$verdict $$group $$(awk "BEGIN { print $$(cat $(UNIT_BENCH_DIR)/$$group.ms) / 1000 }") \
	    "$$(tail -n 1 $(UNIT_BENCH_DIR)/$$group.log)"; \
	  grep '^FAIL' $(UNIT_BENCH_DIR)/$$group.log || true; \
	done; \
	test $$failed = 0
	@echo "unit-bench: every unit bench passes"
