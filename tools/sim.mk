# four-state reset check in the simulator
SIM_EXE ?= $(shell command -v poppy)
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v)
CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
XCHECK_DIR = build/xcheck
xcheck_sim = $(SIM_EXE) sim -DFUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) \
  tests/xcheck/icm_xcheck_tb.sv --top icm_xcheck_tb --seed 1

.PHONY: xcheck
xcheck: $(RTL_FILES) tests/xcheck/icm_xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	$(xcheck_sim) > $(XCHECK_DIR)/reset.log 2>&1
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/reset.log
	if $(xcheck_sim) +skip_reset > $(XCHECK_DIR)/no_reset.log 2>&1; then echo "reset check passed without a reset"; exit 1; fi
	grep -q "XCHECK FAIL" $(XCHECK_DIR)/no_reset.log
	@echo "xcheck: no control output unknown after reset, and a run without reset fails"

# Scan shift through every chain of the placed partition, with every SRAM's enables watched, then once through a
# cut chain and once with one SRAM enable tied to scan_en, both of which must fail. The watch is first tried on stub
# macros enabled next to a change of A_BIST_EN.
SCAN_DIR = build/scan
SCAN_STAGE ?= 3_place
SCAN_THREADS ?= 4
scan_sim = $(SIM_EXE) sim -nospecify -DFUNCTIONAL $(filter-out %256x16_c2_bm_bist.v,$(SRAM_MODELS)) $(CELL_MODELS) $(1) \
  tests/scan/icm_sram_shift_watch.sv tests/scan/icm_part_scan_tb.sv --top icm_part_scan_tb --seed 1 --threads $(SCAN_THREADS)

.PHONY: scan-check
scan-check: $(call stage_results,part,$(SCAN_STAGE))/$(SCAN_STAGE).def tests/scan/icm_part_scan_tb.sv tests/scan/icm_sram_shift_watch.sv \
  tests/scan/icm_sram_shift_watch_tb.sv
	mkdir -p $(SCAN_DIR)
	$(SIM_EXE) sim tests/scan/icm_sram_shift_watch.sv tests/scan/icm_sram_shift_watch_tb.sv --top icm_sram_shift_watch_tb --seed 1 \
	  --threads 1 > $(SCAN_DIR)/watch.log 2>&1
	grep -q "^WATCH PASS" $(SCAN_DIR)/watch.log
	NETLIST_LEFS="$(check_lefs)" NETLIST_DEF=$< NETLIST_OUT=$(SCAN_DIR)/icm_part.v $(CHECK_EXE) -exit -no_init flow/scripts/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1
	$(call scan_sim,$(SCAN_DIR)/icm_part.v) > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	  grep -E "^(SCAN FAIL|SRAM macros|sram )" $(SCAN_DIR)/shift.log | head -30; [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log
	sed 's/(\.A(scan_in\[3\])/(.A(1'"'"'b0)/' $(SCAN_DIR)/icm_part.v > $(SCAN_DIR)/icm_part_cut.v
	if $(call scan_sim,$(SCAN_DIR)/icm_part_cut.v) > $(SCAN_DIR)/shift_cut.log 2>&1; then echo "scan check passed a cut chain"; exit 1; fi
	grep -q "SCAN FAIL chain" $(SCAN_DIR)/shift_cut.log
	sed '0,/\.A_MEN([^)]*)/s//.A_MEN(scan_en)/' $(SCAN_DIR)/icm_part.v > $(SCAN_DIR)/icm_part_sram_enabled.v
	! cmp -s $(SCAN_DIR)/icm_part.v $(SCAN_DIR)/icm_part_sram_enabled.v
	if $(call scan_sim,$(SCAN_DIR)/icm_part_sram_enabled.v) > $(SCAN_DIR)/shift_sram_enabled.log 2>&1; then \
	  echo "scan check passed an SRAM enabled in shift"; exit 1; fi
	grep -q "^SCAN FAIL .* faulty shift cycles" $(SCAN_DIR)/shift_sram_enabled.log
	grep "flip-flops" $(SCAN_DIR)/shift.log
	@echo "scan-check: every partition chain shifts with every SRAM idle, and a cut chain and an enabled SRAM fail"
