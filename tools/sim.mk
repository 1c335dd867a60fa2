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

# scan shift through every chain of the placed partition, and once through a cut chain that must fail
SCAN_DIR = build/scan
SCAN_STAGE ?= 3_place
scan_sim = $(SIM_EXE) sim -nospecify -DFUNCTIONAL $(filter-out %256x16_c2_bm_bist.v,$(SRAM_MODELS)) $(CELL_MODELS) $(1) \
  tests/scan/icm_part_scan_tb.sv --top icm_part_scan_tb --seed 1

.PHONY: scan-check
scan-check: $(call stage_results,part,$(SCAN_STAGE))/$(SCAN_STAGE).def tests/scan/icm_part_scan_tb.sv
	mkdir -p $(SCAN_DIR)
	NETLIST_LEFS="$(check_lefs)" NETLIST_DEF=$< NETLIST_OUT=$(SCAN_DIR)/icm_part.v $(CHECK_EXE) -exit -no_init flow/scripts/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1
	$(call scan_sim,$(SCAN_DIR)/icm_part.v) > $(SCAN_DIR)/shift.log 2>&1
	grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log
	sed 's/(\.A(scan_in\[3\])/(.A(1'"'"'b0)/' $(SCAN_DIR)/icm_part.v > $(SCAN_DIR)/icm_part_cut.v
	if $(call scan_sim,$(SCAN_DIR)/icm_part_cut.v) > $(SCAN_DIR)/shift_cut.log 2>&1; then echo "scan check passed a cut chain"; exit 1; fi
	grep -q "SCAN FAIL" $(SCAN_DIR)/shift_cut.log
	grep "flip-flops" $(SCAN_DIR)/shift.log
	@echo "scan-check: every partition chain shifts, and a cut chain fails"
