OWN_SIM_DIR = $(OWN_WORK)/sim
own_sim = $(SIM_EXE) sim -nospecify -DFUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS) $(1) $(2) \
  $(FLOW_ROOT)/tests/own/$(3).sv --top $(3) --seed 1 --threads $(OWN_THREADS) $(4)

.PHONY: own-scan-shift own-scan-shift-damaged own-bist own-bist-damaged

# scan shift, with the enables of all 24 SRAMs watched
OWN_SHIFT_WATCH = $(FLOW_ROOT)/tests/scan/icm_sram_shift_watch.sv
own-scan-shift: own-parasitics tests/own/icm_top_scan_tb.sv tests/scan/icm_sram_shift_watch.sv
	mkdir -p $(OWN_SIM_DIR)
	$(call own_timed,$(OWN_SIM_DIR)/shift.time) $(call own_sim,$(OWN_WORK)/icm_top.v,$(OWN_WORK)/icm_part.v $(OWN_SHIFT_WATCH),icm_top_scan_tb,) > $(OWN_SIM_DIR)/shift.log 2>&1; \
	  status=$$?; grep -E "^chain|SCAN|^SRAM|^sram" $(OWN_SIM_DIR)/shift.log; echo "simulation: $$(tail -1 $(OWN_SIM_DIR)/shift.time) s"; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(OWN_SIM_DIR)/shift.log

# a cut chain, and a free-list SRAM of the top enabled by scan_en
own-scan-shift-damaged: own-parasitics tests/own/icm_top_scan_tb.sv tests/scan/icm_sram_shift_watch.sv
	mkdir -p $(OWN_SIM_DIR) $(OWN_BAD)
	python3 -B $(OWN_CHECKS)/own_damage.py cut_chain $(OWN_WORK)/icm_top.v $(OWN_BAD)/icm_top_cut.v --chain 42
	$(call own_must_fail,$(call own_sim,$(OWN_BAD)/icm_top_cut.v,$(OWN_WORK)/icm_part.v $(OWN_SHIFT_WATCH),icm_top_scan_tb,),$(OWN_BAD)/shift.log,scan shift,SCAN FAIL chain 42 )
	sed '0,/\.A_MEN([^)]*)/s//.A_MEN(scan_en)/' $(OWN_WORK)/icm_top.v > $(OWN_BAD)/icm_top_sram_enabled.v
	! cmp -s $(OWN_WORK)/icm_top.v $(OWN_BAD)/icm_top_sram_enabled.v
	$(call own_must_fail,$(call own_sim,$(OWN_BAD)/icm_top_sram_enabled.v,$(OWN_WORK)/icm_part.v $(OWN_SHIFT_WATCH),icm_top_scan_tb,),$(OWN_BAD)/shift_sram.log,scan shift,SCAN FAIL [^ ]*u_alloc[^ ]*: [0-9]+ faulty shift cycles)

# memory BIST
own-bist: own-parasitics tests/own/icm_top_bist_tb.sv
	mkdir -p $(OWN_SIM_DIR)
	$(call own_timed,$(OWN_SIM_DIR)/bist.time) $(call own_sim,$(OWN_WORK)/icm_top.v,$(OWN_WORK)/icm_part.v,icm_top_bist_tb,) > $(OWN_SIM_DIR)/bist.log 2>&1; \
	  status=$$?; grep -E "^mbist|BIST" $(OWN_SIM_DIR)/bist.log; echo "simulation: $$(tail -1 $(OWN_SIM_DIR)/bist.time) s"; \
	  [ $$status -eq 0 ] && grep -q "^BIST PASS" $(OWN_SIM_DIR)/bist.log

own-bist-damaged: own-parasitics tests/own/icm_top_bist_tb.sv
	mkdir -p $(OWN_SIM_DIR) $(OWN_BAD)
	$(call own_must_fail,$(call own_sim,$(OWN_WORK)/icm_top.v,$(OWN_WORK)/icm_part.v,icm_top_bist_tb,+fault),$(OWN_BAD)/bist.log,BIST,BIST FAIL mbist_fail 000800)
