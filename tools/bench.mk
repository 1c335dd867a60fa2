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

# long runs kept out of the sign-off bench: the longest walk of a full bank, every tick that a timeout can
# reach after BIST, and a 40-period response stall, each also on a patched copy of the RTL that must fail on the
# property it breaks
LONG_BENCH_DIR = build/long-bench
LONG_BENCH_SECONDS ?= 1200
LONG_BENCH_RUNS = longwalk bistticks longstall
LONG_BENCH_FILES = $(BENCH_FILES) tb/icm_walk_probe.sv tb/icm_input_check.sv
LONG_BENCH_PATCH_longwalk = tests/cases/longwalk_new_unheld.patch
LONG_BENCH_PATCH_bistticks = tests/cases/bistticks_level1_kept.patch
LONG_BENCH_PATCH_longstall = tests/cases/longstall_count_capped.patch
LONG_BENCH_DAMAGE_longwalk = NEW from requester [0-9]+ was taken at cycle [0-9]+, during the walk|timeout of tag 0x[0-9a-f]+ at cycle [0-9]+ is early
LONG_BENCH_DAMAGE_bistticks = response of bank [0-9] with no request taken: type 7 requester 15
LONG_BENCH_DAMAGE_longstall = long stall: tag 0x[0-9a-f]+ due at tick [0-9]+ timed out at cycle|tag 0x[0-9a-f]+ of class [0-9] did not time out
# a run listed in signoff/pending as long_bench_NAME may fail on these lines alone
LONG_BENCH_MISS_longwalk = bank 5: a request (during the walk|that met its tag's timeout) took [0-9]+ cycles

# The simulator keeps more than one core busy even with one thread, so each run is pinned to one core, the
# runs on the RTL in one lane and those on the patched copies in the other. Pinned, its CPU time is its run time.
LONG_BENCH_CORES ?= 0 1
long_bench_sim = /usr/bin/time -f "%U %S" -o $(1).cpu timeout $(LONG_BENCH_SECONDS) taskset -c $(4) $(SIM_EXE) sim \
  -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --build-threads 1 $(SRAM_MODELS) $(CELL_MODELS) $(2) $(LONG_BENCH_FILES) \
  --top icm_tb --seed 1 +test=$(3) > $(1).log 2>&1; echo $$? > $(1).exit
long_bench_cpu = awk 'END { printf "%.1f", $$1 + $$2 }' $(1).cpu 2> /dev/null || echo "?"
long_bench_listed = grep -q "^long_bench_$(1)[[:space:]]" signoff/pending

.PHONY: long-bench
long-bench: $(RTL_FILES) $(LONG_BENCH_FILES) $(foreach run,$(LONG_BENCH_RUNS),$(LONG_BENCH_PATCH_$(run)))
	rm -rf $(LONG_BENCH_DIR)
	mkdir -p $(LONG_BENCH_DIR)
	for run in $(LONG_BENCH_RUNS); do \
	  mkdir -p $(LONG_BENCH_DIR)/$$run-damaged/rtl && cp $(RTL_FILES) $(LONG_BENCH_DIR)/$$run-damaged/rtl || exit 1; \
	done
	patch -s -d $(LONG_BENCH_DIR)/longwalk-damaged -p1 < $(LONG_BENCH_PATCH_longwalk)
	patch -s -d $(LONG_BENCH_DIR)/bistticks-damaged -p1 < $(LONG_BENCH_PATCH_bistticks)
	patch -s -d $(LONG_BENCH_DIR)/longstall-damaged -p1 < $(LONG_BENCH_PATCH_longstall)
	for lane in 1 2; do \
	  core=$$(echo $(LONG_BENCH_CORES) | cut -d ' ' -f $$lane); \
	  if [ $$lane = 1 ]; then jobs="$(LONG_BENCH_RUNS)"; else jobs="$(addsuffix -damaged,$(LONG_BENCH_RUNS))"; fi; \
	  for job in $$jobs; do \
	    case $$job in *-damaged) rtl=$$(for file in $(notdir $(RTL_FILES)); do echo $(LONG_BENCH_DIR)/$$job/rtl/$$file; done);; \
	      *) rtl="$(RTL_FILES)";; esac; \
	    $(call long_bench_sim,$(LONG_BENCH_DIR)/$$job,$$rtl,$${job%-damaged},$$core); \
	  done & \
	done; \
	wait
	failed=0; \
	for run in $(LONG_BENCH_RUNS); do \
	  stem=$(LONG_BENCH_DIR)/$$run; cpu=$$($(call long_bench_cpu,$$stem)); \
	  if $(call four_state_passed,$$stem); then \
	    if $(call long_bench_listed,$$run); then echo "FAIL  $$run passes, but signoff/pending still lists long_bench_$$run"; failed=1; \
	    else echo "PASS  $$run  $$cpu s of CPU"; fi; \
	  else \
	    case $$run in longwalk) miss="$(LONG_BENCH_MISS_longwalk)";; *) miss="";; esac; \
	    lines=$$(grep -c "^BENCH FAIL cycle" $$stem.log); \
	    if [ -n "$$miss" ] && $(call long_bench_listed,$$run) && [ "$$(cat $$stem.exit)" = 0 ] && [ "$$lines" -gt 0 ] && \
	       [ "$$(tail -n 1 $$stem.log)" = "BENCH FAIL" ] && ! grep "^BENCH FAIL cycle" $$stem.log | grep -qEv "$$miss"; then \
	      echo "MISS  $$run  $$cpu s of CPU, listed in signoff/pending as long_bench_$$run:"; \
	    else \
	      echo "FAIL  $$run  $$cpu s of CPU, exit $$(cat $$stem.exit):"; failed=1; \
	    fi; \
	    grep -m 5 "BENCH FAIL" $$stem.log; \
	  fi; \
	done; \
	for run in $(LONG_BENCH_RUNS); do \
	  stem=$(LONG_BENCH_DIR)/$$run-damaged; cpu=$$($(call long_bench_cpu,$$stem)); \
	  case $$run in longwalk) damage="$(LONG_BENCH_DAMAGE_longwalk)";; longstall) damage="$(LONG_BENCH_DAMAGE_longstall)";; \
	    *) damage="$(LONG_BENCH_DAMAGE_bistticks)";; esac; \
	  if $(call four_state_passed,$$stem); then echo "FAIL  $$run passed a patched copy of the RTL"; failed=1; \
	  elif grep -qE "$$damage" $$stem.log; then \
	    echo "PASS  $$run fails on a patched copy of the RTL, $$cpu s of CPU:"; grep -m 2 -E "$$damage" $$stem.log; \
	  else \
	    echo "FAIL  $$run failed a patched copy of the RTL, but not on the property, exit $$(cat $$stem.exit):"; \
	    grep -m 3 "BENCH FAIL" $$stem.log; failed=1; \
	  fi; \
	done; \
	test $$failed = 0
	@echo "long-bench: every long run passes or fails only as listed, and each fails on its patched copy of the RTL"

# every bench run from random register values in the RTL, the third review's case 5 (index flip-flops without reset),
# and the wheel run once more on a patched copy whose slots keep an old successor, which must fail
RANDOM_START_DIR = build/random-start
RANDOM_START_SEEDS ?= 1 2 3
RANDOM_START_JOBS ?= 4
RANDOM_START_PATCH = tests/cases/wheel_next_kept.patch
random_start_sim = timeout $(FOUR_STATE_SECONDS) $(SIM_EXE) sim -DFUNCTIONAL --timescale 1ns/1ps $(SRAM_MODELS) $(CELL_MODELS) \
  $(1) $(BENCH_FILES) tb/icm_fault_injector.sv tb/icm_input_check.sv --top icm_tb --seed 1 \
  --two-state=random:$(2) --two-state-module icm_top +test=$(3)

.PHONY: random-start-bench
random-start-bench: $(RTL_FILES) $(BENCH_FILES) $(RANDOM_START_PATCH)
	rm -rf $(RANDOM_START_DIR)
	mkdir -p $(RANDOM_START_DIR)/damaged/rtl
	cp $(RTL_FILES) $(RANDOM_START_DIR)/damaged/rtl
	patch -s -d $(RANDOM_START_DIR)/damaged -p1 < $(RANDOM_START_PATCH)
	{ for seed in $(RANDOM_START_SEEDS); do for run in $(BENCH_RUNS); do echo "$$run $$seed"; done; done; echo "damaged 1"; } | \
	  xargs -P $(RANDOM_START_JOBS) -L 1 sh -c \
	  'if [ $$0 = damaged ]; then rtl="$(foreach file,$(notdir $(RTL_FILES)),$(RANDOM_START_DIR)/damaged/rtl/$(file))"; run=wheel; \
	   else rtl="$(RTL_FILES)"; run=$$0; fi; stem=$(RANDOM_START_DIR)/$$0-$$1; \
	   start=$$(date +%s%N); $(call random_start_sim,$$rtl,$$1,$$run) > $$stem.log 2>&1; echo $$? > $$stem.exit; \
	   echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $$stem.ms'
	failed=0; \
	for seed in $(RANDOM_START_SEEDS); do for run in $(BENCH_RUNS); do \
	  stem=$(RANDOM_START_DIR)/$$run-$$seed; \
	  if $(call four_state_passed,$$stem) && grep -q "two-state" $$stem.log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-5s %-12s start %s %6.1f s  %s\n' $$verdict $$run $$seed $$(awk "BEGIN { print $$(cat $$stem.ms) / 1000 }") \
	    "$$(grep -m 1 'BENCH FAIL' $$stem.log)"; \
	done; done; \
	if $(call four_state_passed,$(RANDOM_START_DIR)/damaged-1); then echo "FAIL  wheel passed from random values on a copy whose slots keep an old successor"; failed=1; \
	else echo "PASS  wheel fails from random values on a copy whose slots keep an old successor:"; grep -m 2 "BENCH FAIL" $(RANDOM_START_DIR)/damaged-1.log; fi; \
	test $$failed = 0
	@echo "random-start-bench: every run passes from random register values, and a patched copy fails"
