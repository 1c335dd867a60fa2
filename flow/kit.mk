# The kit's own cell views are newer than the flow platform's copies, so both levels read them.
CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SC_LEF = $(CELL_DIR)/lef/sg13g2_stdcell.lef
export GDS_FILES = $(CELL_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export SLOW_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
