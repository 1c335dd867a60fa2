OWN_STAGE ?= 6_final
OWN_THREADS ?= 4
OWN_DIR = $(FLOW_ROOT)/build/own
OWN_WORK = $(OWN_DIR)/$(OWN_STAGE)
OWN_CHECKS = $(FLOW_ROOT)/checks
OWN_RCX = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
OWN_MEMORIES = $(PART_MEMORIES) $(TOP_MEMORIES)
own_tree = $(if $(filter 4_% 5_% 6_%,$(OWN_STAGE)),1,0)
own_layout = $(OPENROAD_EXE) -exit -no_init -threads $(OWN_THREADS) $(1)
own_def = $(CHECK_EXE) -exit -no_init $(1)
own_timed = /usr/bin/time -f "%e" -o $(1)

# limits of the requirements; the outlines are read from the plan
OWN_START_UTILIZATION = 62
OWN_CHANNEL_LIMIT = 30
OWN_PLAN = $(FLOW_ROOT)/doc/plan.rst

# netlists and parasitics
own_parasitics = OWN_DB=$(1)/$(OWN_STAGE).odb OWN_LIBS="$(call corner_libs,slow,$(OWN_MEMORIES)) $(3)" \
  OWN_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl OWN_RCX=$(if $(filter 5_% 6_%,$(OWN_STAGE)),$(OWN_RCX),) \
  OWN_NETLIST=$(OWN_WORK)/$(2).v OWN_SPEF=$(OWN_WORK)/$(2).spef \
  $(call own_layout,$(OWN_CHECKS)/own_parasitics.tcl) > $(OWN_WORK)/$(2)_parasitics.log 2>&1 && \
  echo "$(2): $(OWN_STAGE).odb of $$(date -r $(1)/$(OWN_STAGE).odb '+%F %H:%M'), $$(grep '^parasitics:' $(OWN_WORK)/$(2)_parasitics.log)" > $(OWN_WORK)/$(2).source

$(OWN_WORK)/icm_part.spef: $(call stage_results,part,$(OWN_STAGE))/$(OWN_STAGE).odb $(OWN_CHECKS)/own_parasitics.tcl $(SCRIPTS)/kit_vias.tcl
	mkdir -p $(OWN_WORK)
	$(call own_parasitics,$(call stage_results,part,$(OWN_STAGE)),icm_part,)
$(OWN_WORK)/icm_top.spef: $(call stage_results,top,$(OWN_STAGE))/$(OWN_STAGE).odb $(OWN_CHECKS)/own_parasitics.tcl $(SCRIPTS)/kit_vias.tcl
	mkdir -p $(OWN_WORK)
	$(call own_parasitics,$(call stage_results,top,$(OWN_STAGE)),icm_top,$(call corner_views,slow,icm_part))

# $(call own_timing,level,corner,script,output folder,partition netlist,partition parasitics,netlist,parasitics,modes)
own_timing = mkdir -p $(4) && OWN_LEVEL=$(1) OWN_CORNER=$(2) OWN_OUT=$(4) OWN_MODES="$(or $(9),$(MODES))" \
  OWN_LIBS="$(call corner_libs,$(2),$(OWN_MEMORIES))" OWN_SDC_DIR=$(CONSTRAINTS) OWN_TREE_BUILT=$(own_tree) \
  OWN_NETLIST=$(or $(7),$(OWN_WORK)/$(1).v) OWN_SPEF=$(or $(8),$(OWN_WORK)/$(1).spef) \
  OWN_PART_NETLIST=$(or $(5),$(OWN_WORK)/icm_part.v) OWN_PART_SPEF=$(or $(6),$(OWN_WORK)/icm_part.spef) \
  $(call own_timed,$(4)/time.txt) $(call own_layout,$(OWN_CHECKS)/$(3)) > $(4)/session.log 2>&1

own_source = echo "stage $(OWN_STAGE), checks at commit $$(git -C $(FLOW_ROOT) rev-parse --short HEAD)"; cat $(OWN_WORK)/icm_part.source $(OWN_WORK)/icm_top.source

.PHONY: own-parasitics own-flat-timing own-sram-slack own-utilization own-channels own-scan-chains own-clock-tree
own-parasitics: $(OWN_WORK)/icm_part.spef $(OWN_WORK)/icm_top.spef
	@own=$$(grep "^outline icm_part [0-9]* [0-9]*$$" $(OWN_WORK)/icm_part_parasitics.log); \
	placed=$$(grep "^outline icm_part .* as placed in icm_top$$" $(OWN_WORK)/icm_top_parasitics.log | sed 's/ as placed.*//'); \
	if [ -z "$$own" ] || [ "$$own" != "$$placed" ]; then \
	  echo "FAIL levels: the partition database gives '$$own', the top placed '$$placed'"; exit 1; fi

# flat timing, one session a mode and corner, since a scene that a session adds after the first gets no parasitics
own-flat-timing: own-parasitics
	status=0; $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),\
	  $(call own_timing,icm_top,$(corner),own_flat_timing.tcl,$(OWN_WORK)/flat/$(corner)/$(mode),,,,,$(mode)) || status=1; \
	  grep -q "^flat timing:" $(OWN_WORK)/flat/$(corner)/$(mode)/session.log || { echo "flat timing of $(mode) at $(corner) did not finish"; status=1; };)) \
	{ $(own_source); for corner in $(CORNERS); do for mode in $(MODES); do cat $(OWN_WORK)/flat/$$corner/$$mode/summary.txt; \
	  echo "session of $$mode at $$corner: $$(tail -1 $(OWN_WORK)/flat/$$corner/$$mode/time.txt) s"; done; done; } > $(OWN_WORK)/flat/summary.txt; \
	cat $(OWN_WORK)/flat/summary.txt; exit $$status

# run record of the last flat timing, for runs/
OWN_RECORD ?= $(FLOW_ROOT)/runs/flat-timing.txt
.PHONY: own-flat-timing-record
own-flat-timing-record:
	test -s $(OWN_WORK)/flat/summary.txt
	{ echo "Flat timing of icm_top with all four icm_part instances, written by make own-flat-timing-record"; \
	  echo "from the summary of make own-flat-timing OWN_STAGE=$(OWN_STAGE). Worst paths: $(OWN_WORK:$(FLOW_ROOT)/%=%)/flat/CORNER/MODE/MODE_CHECK.rpt"; \
	  echo; cat $(OWN_WORK)/flat/summary.txt; } > $(OWN_RECORD)

# SRAM path slack
own-sram-slack: own-parasitics
	status=0; for level in icm_part icm_top; do \
	  $(call own_timing,$$level,slow,own_sram_slack.tcl,$(OWN_WORK)/sram/$$level) || status=1; \
	  grep -q "^worst into" $(OWN_WORK)/sram/$$level/sram_slack.txt || { echo "SRAM slack of $$level did not finish"; status=1; }; \
	  grep -E "^FAIL|^worst" $(OWN_WORK)/sram/$$level/sram_slack.txt; \
	  echo "$$level session: $$(tail -1 $(OWN_WORK)/sram/$$level/time.txt) s"; \
	done; exit $$status

# clock arrival
own-clock-tree: own-parasitics
	status=0; for level in icm_part icm_top; do \
	  $(call own_timing,$$level,slow,own_clock_tree.tcl,$(OWN_WORK)/clock/$$level) || status=1; \
	  grep -q "^$$level:" $(OWN_WORK)/clock/$$level/clock_tree.txt || { echo "clock tree of $$level did not finish"; grep "^FAIL" $(OWN_WORK)/clock/$$level/session.log; status=1; }; \
	  grep -E -v "^PASS" $(OWN_WORK)/clock/$$level/clock_tree.txt; \
	  echo "$$level session: $$(tail -1 $(OWN_WORK)/clock/$$level/time.txt) s"; \
	done; exit $$status

# utilization
own_utilization = OWN_LEFS="$(check_lefs)" OWN_DEF=$(2) OWN_START_UTILIZATION=$(OWN_START_UTILIZATION) OWN_PLAN=$(OWN_PLAN) \
  $(call own_def,$(OWN_CHECKS)/own_utilization.tcl) > $(1) 2>&1; status=$$?; grep -E "^(PASS|FAIL)|: [0-9]+ (cells|failed)|strips" $(1); exit $$status
own-utilization: $(call stage_results,part,$(OWN_STAGE))/$(OWN_STAGE).def $(call stage_results,top,$(OWN_STAGE))/$(OWN_STAGE).def $(OWN_PLAN)
	mkdir -p $(OWN_WORK)/floorplan
	status=0; ($(call own_utilization,$(OWN_WORK)/floorplan/icm_part_utilization.log,$(call stage_results,part,$(OWN_STAGE))/$(OWN_STAGE).def)) || status=1; \
	($(call own_utilization,$(OWN_WORK)/floorplan/icm_top_utilization.log,$(call stage_results,top,$(OWN_STAGE))/$(OWN_STAGE).def)) || status=1; exit $$status

# channels
own_channels = OWN_LEFS="$(check_lefs)" OWN_DEF=$(2) OWN_CHANNEL_LIMIT=$(OWN_CHANNEL_LIMIT) \
  $(call own_def,$(OWN_CHECKS)/own_channels.tcl) > $(1) 2>&1; status=$$?; grep -E "^(PASS|FAIL)|^channels" $(1); exit $$status
own-channels: $(call stage_results,top,$(OWN_STAGE))/$(OWN_STAGE).def
	mkdir -p $(OWN_WORK)/floorplan
	$(call own_channels,$(OWN_WORK)/floorplan/channels.log,$<)

# scan chain lengths
own_scan_chains = python3 -B $(OWN_CHECKS)/own_scan_chains.py --top $(2) $(if $(3),--partition $(3)) --report $(1) > $(1).log 2>&1; \
  status=$$?; grep -E -v "^chain" $(1).log; exit $$status
own-scan-chains: own-parasitics
	mkdir -p $(OWN_WORK)/scan
	status=0; ($(call own_scan_chains,$(OWN_WORK)/scan/icm_part.txt,$(OWN_WORK)/icm_part.v,)) || status=1; \
	($(call own_scan_chains,$(OWN_WORK)/scan/icm_top.txt,$(OWN_WORK)/icm_top.v,$(OWN_WORK)/icm_part.v)) || status=1; exit $$status

# antennas on the final GDS by the kit's deck made strict, both levels side by side
OWN_ANTENNA_SECONDS ?= 5400
own_antenna = python3 -B $(OWN_CHECKS)/antenna_strict.py --gds $(2) --topcell $(3) --threads $(OWN_THREADS) \
  --seconds $(OWN_ANTENNA_SECONDS) --out $(1) > $(1).txt 2>&1; status=$$?; grep -E -v "^over" $(1).txt | head -40; exit $$status
.PHONY: own-antenna own-antenna-damaged
own-antenna: $(call stage_results,part,$(OWN_STAGE))/$(OWN_STAGE).gds $(call stage_results,top,$(OWN_STAGE))/$(OWN_STAGE).gds
	mkdir -p $(OWN_WORK)/antenna
	($(call own_antenna,$(OWN_WORK)/antenna/icm_part,$(call stage_results,part,$(OWN_STAGE))/$(OWN_STAGE).gds,icm_part)) > $(OWN_WORK)/antenna/icm_part.summary 2>&1 & part=$$!; \
	($(call own_antenna,$(OWN_WORK)/antenna/icm_top,$(call stage_results,top,$(OWN_STAGE))/$(OWN_STAGE).gds,icm_top)) > $(OWN_WORK)/antenna/icm_top.summary 2>&1 & top=$$!; \
	status=0; wait $$part || status=1; wait $$top || status=1; \
	cat $(OWN_WORK)/antenna/icm_part.summary $(OWN_WORK)/antenna/icm_top.summary; exit $$status

# the partition's port budgets against the routed top at all four positions; a miss passes only while signoff/pending lists it
.PHONY: own-port-budgets own-port-budgets-damaged
own-port-budgets: $(HANDOFF_WORK)/budgets/done
	mkdir -p $(OWN_WORK)/budgets
	$(call port_budgets,$(HANDOFF_WORK)/budgets) > $(OWN_WORK)/budgets/port_budgets.log 2>&1; cat $(OWN_WORK)/budgets/port_budgets.log
	cd $(FLOW_ROOT) && checks/open_items.sh $(OWN_WORK)/budgets/port_budgets.log port_budgets

# what the routed top and the partition each spend at the partition's ports, for the plan's derivation of the budgets:
# the partition's room on its own budgets in the functional mode (checks/port_room.tcl), one session a corner
.PHONY: budget-spend
BUDGET_WORK = $(OWN_WORK)/budgets
budget_room = ROOM_CORNER=$(1) ROOM_MODE=func ROOM_LIBS="$(call corner_libs,$(1),$(PART_MEMORIES))" ROOM_DB=$(part_FINAL)/6_final.odb \
  ROOM_SDC=$(CONSTRAINTS)/icm_part_func.sdc ROOM_SPEF=$(HANDOFF_DIR)/spef/icm_part_$(1).spef ROOM_OUT=$(BUDGET_WORK)/room_$(1).txt \
  $(call own_layout,$(OWN_CHECKS)/port_room.tcl) > $(BUDGET_WORK)/room_$(1).log 2>&1
budget-spend: $(HANDOFF_WORK)/budgets/done
	mkdir -p $(BUDGET_WORK)
	$(call budget_room,slow) && $(call budget_room,fast)
	python3 -B $(OWN_CHECKS)/budget_spend.py --sdc $(PORT_BUDGET_SDC) --room-slow $(BUDGET_WORK)/room_slow.txt --room-fast $(BUDGET_WORK)/room_fast.txt \
	  $(foreach mode,$(HANDOFF_BUDGET_MODES),--mode $(mode) $(HANDOFF_WORK)/budgets/icm_top_$(mode)_slow.txt $(HANDOFF_WORK)/budgets/icm_top_$(mode)_fast.txt) \
	  --test-ports $(PORT_BUDGET_TEST_PORTS) --period 6.667 --setup-uncertainty 0.2 | tee $(BUDGET_WORK)/spend.txt

# damaged inputs
own_must_fail = if ( $(1) ) > $(2) 2>&1; then echo "$(3) passed a damaged input"; exit 1; fi; \
  grep -q -E "$(4)" $(2) || { echo "$(3) failed a damaged input, but not on $(4)"; exit 1; }; \
  echo "$(3) fails on a damaged input:"; grep -m 3 -E "$(4)" $(2)
OWN_BAD = $(OWN_WORK)/damaged
own_show = $(1); status=$$?; cat $(2); exit $$status

.PHONY: own-antenna-damaged own-flat-timing-damaged own-sram-slack-damaged own-utilization-damaged own-channels-damaged own-scan-chains-damaged own-clock-tree-damaged
own-flat-timing-damaged: own-parasitics
	mkdir -p $(OWN_BAD)
	python3 -B $(OWN_CHECKS)/own_damage.py scale_spef $(OWN_WORK)/icm_part.spef $(OWN_BAD)/icm_part_heavy.spef --factor 20
	$(call own_must_fail,$(call own_show,$(call own_timing,icm_top,slow,own_flat_timing.tcl,$(OWN_BAD)/flat,,$(OWN_BAD)/icm_part_heavy.spef,,,func),$(OWN_BAD)/flat/summary.txt),$(OWN_BAD)/flat.log,flat timing,^FAIL func_slow_setup: wns -[0-9]{2}[0-9]*\.)
own-sram-slack-damaged: own-parasitics
	mkdir -p $(OWN_BAD)
	python3 -B $(OWN_CHECKS)/own_damage.py sram_nets $(OWN_WORK)/icm_part.spef $(OWN_BAD)/icm_part_sram.spef --factor 30
	$(call own_must_fail,$(call own_show,$(call own_timing,icm_part,slow,own_sram_slack.tcl,$(OWN_BAD)/sram,,,,$(OWN_BAD)/icm_part_sram.spef),$(OWN_BAD)/sram/sram_slack.txt),$(OWN_BAD)/sram.log,SRAM slack,^FAIL (write|read):)
own-clock-tree-damaged: own-parasitics
	mkdir -p $(OWN_BAD)
	python3 -B $(OWN_CHECKS)/own_damage.py late_sram_clock $(OWN_WORK)/icm_part.v $(OWN_BAD)/icm_part_late_clock.v
	$(call own_must_fail,$(call own_show,$(call own_timing,icm_part,slow,own_clock_tree.tcl,$(OWN_BAD)/clock,,,$(OWN_BAD)/icm_part_late_clock.v),$(OWN_BAD)/clock/clock_tree.txt $(OWN_BAD)/clock/session.log),$(OWN_BAD)/clock.log,clock tree,^FAIL early: g_bank\[0\]\.u_bank\.u_context_sram)
# one request pin of u_part0 made 10 ns late in the functional mode's figures
own-port-budgets-damaged: $(HANDOFF_WORK)/budgets/done
	rm -rf $(OWN_BAD)/budgets && mkdir -p $(OWN_BAD)/budgets
	cp $(HANDOFF_WORK)/budgets/icm_top_*.txt $(OWN_BAD)/budgets/
	awk '$$1 == "pin" && $$2 == "u_part0" && $$3 == "req_valid[0]" && $$4 == "input" { $$5 = sprintf("%.4f", $$5 + 10); moved = 1 } { print } END { exit !moved }' \
	  $(HANDOFF_WORK)/budgets/icm_top_func_slow.txt > $(OWN_BAD)/budgets/icm_top_func_slow.txt
	$(call own_must_fail,$(call port_budgets,$(OWN_BAD)/budgets),$(OWN_BAD)/port_budgets.log,port budget check,^FAIL [a-z_]+_max: 1[0-9]\.[0-9]+ ns at u_part0/req_valid\[0\])
own-utilization-damaged:
	mkdir -p $(OWN_BAD)
	$(call own_must_fail,$(call own_utilization,$(OWN_BAD)/utilization_detail.log,$(FLOW_ROOT)/tests/cases/own_sparse_part.def),$(OWN_BAD)/utilization.log,utilization,^FAIL utilization)
own-channels-damaged: $(call stage_results,top,$(OWN_STAGE))/$(OWN_STAGE).def
	mkdir -p $(OWN_BAD)
	python3 -B $(OWN_CHECKS)/own_damage.py move_partition $< $(OWN_BAD)/icm_top_moved.def --instance u_part3 --factor 40
	$(call own_must_fail,$(call own_channels,$(OWN_BAD)/channels_detail.log,$(OWN_BAD)/icm_top_moved.def),$(OWN_BAD)/channels.log,channel check,^FAIL channel)
own-scan-chains-damaged: own-parasitics
	mkdir -p $(OWN_BAD)
	python3 -B $(OWN_CHECKS)/own_damage.py join_chains $(OWN_WORK)/icm_part.v $(OWN_BAD)/icm_part_joined.v
	$(call own_must_fail,$(call own_scan_chains,$(OWN_BAD)/scan.txt,$(OWN_WORK)/icm_top.v,$(OWN_BAD)/icm_part_joined.v),$(OWN_BAD)/scan.log,scan chain check,^FAIL length_)

PYTHON_EXE ?= python3
own-antenna-damaged:
	mkdir -p $(OWN_BAD)
	$(PYTHON_EXE) -B $(OWN_CHECKS)/own_damage.py gate_antenna $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(OWN_BAD)/antenna_bad.gds
	$(call own_must_fail,$(call own_antenna,$(OWN_BAD)/antenna,$(OWN_BAD)/antenna_bad.gds,antenna_bad),$(OWN_BAD)/antenna.log,antenna check,^FAIL Ant\.b_Metal1)

# Every check runs to the end, so one failure does not hide the others.
OWN_TARGETS = own-flat-timing own-sram-slack own-utilization own-channels own-scan-chains own-scan-shift own-bist own-clock-tree own-port-budgets own-antenna
.PHONY: own-checks own-checks-damaged
own-checks: xcheck
	@mkdir -p $(OWN_DIR); status=0; for target in $(OWN_TARGETS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target > $(OWN_DIR)/$$target.log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	  echo "$$target: $$result in $$(( $$(date +%s) - start )) s, log $(OWN_DIR)/$$target.log"; \
	done; exit $$status
own-checks-damaged:
	@mkdir -p $(OWN_DIR); status=0; for target in $(OWN_TARGETS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target-damaged > $(OWN_DIR)/$$target-damaged.log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	  echo "$$target-damaged: $$result in $$(( $$(date +%s) - start )) s, log $(OWN_DIR)/$$target-damaged.log"; \
	done; exit $$status
