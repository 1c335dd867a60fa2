export DESIGN_NAME = icm_part
export DESIGN_NICKNAME = icm_part
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/kit.mk
MEMORIES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# netlist and constraints
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(FLOW_DIR)/constraints/icm_part_flow.sdc
export LEVEL_SDC = $(SDC_FILE)

# memories and corners
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export FLOORPLAN_UTILIZATION = 0.62
export FLOORPLAN_HEIGHT = 440
export FLOORPLAN_MARGIN = 0
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
# Metal4 and Metal5 reach no cell pin, so they keep back less room for the router than the layers that do.
export ROUTE_LAYER_ADJUSTMENTS = Metal4 0.2 Metal5 0.05
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/after_floorplan.tcl
export FLOORPLAN_STEPS = $(FLOW_DIR)/scripts/macros_part.tcl $(FLOW_DIR)/scripts/scan_swap.tcl $(FLOW_DIR)/scripts/capture.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/pins_part.tcl
# a free-list SRAM of the top (118.78 um) with its keep-outs, and 5 um more
export PINS_EAST_CLEAR = 136
export MACRO_GAP = 20
# bank 0's row west of the middle and bank 1's east of it, each by a share of the width; the west end keeps room for the request pins
export MACRO_ROW_OFFSETS = 0.2 0.3
export MACRO_HALO_PIN = 2
export MACRO_HALO_SIDE = 10
export MACRO_PLACE_HALO = $(MACRO_HALO_PIN) $(MACRO_HALO_PIN)
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_part.tcl

# placement and scan
export PLACE_DENSITY = 0.66
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
# rst_n reaches every register through a tree built by location ahead of setup repair (reset_tree.tcl)
export RESET_TREE_PORTS = rst_n
export RESET_TREE_BUFFER = sg13g2_buf_16
export RESET_TREE_LEAF_BUFFER = sg13g2_buf_4
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_END_SIDE = east
export SCAN_MAX_LENGTH = 800
export SCAN_NO_TAIL = *first_stage*
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.1
# Extracted wires load the drivers more than the estimates that repair works from, so repair keeps a fifth of each limit in hand.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# clock tree
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export MEMORY_CLOCK_EARLY = 0.4 0.8

# routing and fill
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/before_global_route_part.tcl
# Each rail keeps its via stacks up to TopMetal1 at one stripe of its net in four (rail_stacks.tcl). At one in two
# the last global route left a horizontal and a vertical gcell edge one track over at stack columns (run 023-eco); at
# one in four every rail is still fed every 151.2 um, and the IR drop stays far inside the partition's share (run
# 024-stack-stride).
export ROUTE_RAIL_STACK_STRIDE = 4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/after_global_route.tcl
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts
export ANTENNA_EDGES = ports
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/before_route.tcl
# the rows are full once the router starts, so antennas are repaired at global route only
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# repair after routing, on extracted parasitics, with margins for the sign-off extraction
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/after_route.tcl
export ROUTED_SETUP_MARGIN = 0.35
export ROUTED_HOLD_MARGIN = 0.05
export ROUTED_SLEW_MARGIN = 50
export ROUTED_CAP_MARGIN = 30
export ROUTED_GATE_SLEW = 0.5

# routed-stage ECO (flow/scripts/eco.tcl) on the kit's via resistance, as sign-off extracts: the allocator outputs to
# the budget that the routed top leaves them, every output under a load near the top's, and the SRAM clocks back into
# their window. Sign-off's slow corner reads every wire with 12% more capacitance, which costs a slow edge the most:
# with the kit's slew limit the ECO ended 0.08 ns short at sign-off, and with edges kept under 0.6 ns it passed (run
# 023-eco). A setup margin of 0.2 or 0.3 ended further from sign-off than 0.1.
export ECO_SETUP_MARGIN = 0.1
export ECO_MAX_SLEW = 0.6
export ECO_HOLD_MARGIN = 0.05
# Delay cells on paths that miss setup go where hold keeps 0.4 ns without them, and the repair may spend 20% of area
# for 1% of the period, since its setup repair stopped on that price with room to spare (run 028-update-rate).
export ECO_SURPLUS_HOLD = 0.4
export ECO_AREA_PER_PERIOD = 20
export ECO_BUDGETS = $(FLOW_DIR)/constraints/icm_part_allocator.sdc
export ECO_OUTPUT_LOAD = 0.03
export ECO_MEMORY_LEAD = 0.75

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_checks.tcl
