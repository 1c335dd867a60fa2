export DESIGN_NAME = icm_top
export DESIGN_NICKNAME = icm_top
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/kit.mk
MEMORIES = RM_IHPSG13_1P_256x16_c2_bm_bist
# The flow builds the top from the views of the partition's own flow; its ECO reads the sign-off views of the partition's
# ECO and merges that partition's GDS, which the ECO's make call passes in place of these.
PARTITION_VIEWS = $(FLOW_DIR)/../build/flow-part/views
PARTITION_GDS = $(FLOW_DIR)/../build/flow-part/results/ihp-sg13g2/icm_part/base/6_final.gds

# netlist and constraints
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(FLOW_DIR)/constraints/icm_top_flow.sdc
export LEVEL_SDC = $(SDC_FILE)

# partitions, memories and corners
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef) $(PARTITION_VIEWS)/icm_part.lef
export ADDITIONAL_GDS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/gds/$(m).gds) $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(PARTITION_VIEWS)/icm_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(PARTITION_VIEWS)/icm_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_top.tcl
export FLOORPLAN_CORRIDOR_LAYERS = Metal2 Metal4
export FLOORPLAN_TRACK_USE = 0.72
export FLOORPLAN_BESIDE_PORTS = req_credit*
export FLOORPLAN_EAST_UTILIZATION = 0.7
# The egress column beside the SRAMs is wide enough for a VDD and a VSS TopMetal1 stripe at any alignment.
export FLOORPLAN_EGRESS_WIDTH = 42
export FLOORPLAN_MAX_AREA = 7.0
export PARTITION_CHANNEL = 7.56
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
# The top's wiring runs mostly through the corridor and the channels, which hold few or no pins, so every layer keeps back
# little room.
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.1 Metal3 0.15 Metal4 0.1 Metal5 0.05
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/after_floorplan.tcl
export FLOORPLAN_STEPS = $(FLOW_DIR)/scripts/macros_top.tcl $(FLOW_DIR)/scripts/fences_top.tcl $(FLOW_DIR)/scripts/scan_swap.tcl
# Rows that hold a fixed cell are not cut, so the capture registers are fixed only once the rows across the partitions are gone.
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export ROW_MIN_WIDTH = 20
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/capture.tcl
export FLOORPLAN_WEST_MODULES = u_station u_config u_tick u_mbist_seq u_reset_sync
export FLOORPLAN_EAST_MODULES = u_alloc u_egress
export FLOORPLAN_FENCE_GAP = 40
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/pins_top.tcl
export MACRO_HALO_PIN = 2
export MACRO_HALO_SIDE = 10
export MACRO_PLACE_HALO = $(MACRO_HALO_PIN) $(MACRO_HALO_PIN)
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_top.tcl

# placement and scan
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
# The reset and other nets from the west strip to the east strip cross 3.5 mm through a channel; placement's repair
# puts a repeater on every wire longer than this, so that none crosses with one driver at each end. Without it the
# reset's 3.5 mm wire to the allocator had a buffer at each end only, and the top missed setup by 2.9 ns on the
# partition views of run 024-stack-stride.
export PLACE_MAX_WIRE_LENGTH = 1500
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/after_global_place.tcl
export DONT_BUFFER_PORTS = 1
export SCAN_END_SIDE = south
# Three of the top's own chains take the west strip's registers and have their pins beneath it, so that no scan net crosses the die.
export SCAN_WEST_CHAINS = 40 41 42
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
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export MEMORY_CLOCK_EARLY = 0.4 0.8
# The routed top's long tree wires come out faster than the tree's estimates, and the routed stage can only delay a
# partition, so its registers start this far ahead of the top's.
export PARTITION_CLOCK_AHEAD = 0.4
export PARTITION_CLOCK = $(PARTITION_VIEWS)/icm_part_slow_clock.txt

# routing and fill
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/before_global_route.tcl
# The west strip's rails keep their via stacks up to TopMetal1 at one VDD and VSS pair of stripes in eight, which is one
# pair, and the stripe at the east edge keeps none (strip_stacks.tcl). The pair kept is the fifth from the west
# (ROUTE_STACK_KEPT counts from 0), 156 and 175 um from the west edge: its stacks close Metal2 and Metal4 tracks in the middle of the
# strip, away from the vertical wiring beside the west pins, and the rails are fed from their middle.
export ROUTE_STACK_PAIRS = 8
export ROUTE_STACK_KEPT = 4
export ROUTE_EDGE_COLUMN = 10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/after_global_route.tcl
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts
# Global route goes on past an overflow, so that the run reaches detailed routing and the flow gate reports the overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export ANTENNA_EDGES = blocks
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/before_route.tcl
# the rows are full once the router starts, so antennas are repaired at global route only
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# repair after routing, on extracted parasitics, with margins for the sign-off extraction; the setup margin covers the
# 0.28 ns by which sign-off read a BIST status path of about 2,800 um with size-1 and size-2 drivers slower than the
# flow did (run 019-rail-stacks)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/after_route.tcl
export ROUTED_SETUP_MARGIN = 0.3
export ROUTED_HOLD_MARGIN = 0.1
export ROUTED_SLEW_MARGIN = 50
export ROUTED_CAP_MARGIN = 40
export ROUTED_GATE_SLEW = 0.5
export ROUTED_WIDE_LENGTH = 3000
export ROUTED_WIDE_SLEW = 1.2
export ROUTED_PORT_HOLD = 0.15
export ROUTED_STRONG_LENGTH = 1200

# routed-stage ECO (flow/scripts/eco.tcl) on the kit's via resistance and the partition's sign-off views, with port hold
# held against flat timing's reference. Sign-off read a BIST path with size-1 drivers of 160 fF 0.27 ns slower than the
# ECO's extraction, and the far end of a 3.7 mm crossing net at 2.63 ns of slew where the ECO read 1.63, so the setup
# margin is 0.5, edges stay under 2.0 ns, and long crossing nets with slow edges are widened as in the routed stage
# (run 023-eco).
export ECO_SETUP_MARGIN = 0.5
export ECO_MAX_SLEW = 2.0
export ECO_WIDE_SLEW = 1.0
export ECO_HOLD_MARGIN = 0.05
export ECO_PORT_HOLD = 0.15
# Hold repair ahead of routing left up to eight delay cells on south outputs that then had 1.9 ns of hold to spare and
# missed setup by 2.4 ns; such cells go where hold keeps 0.4 ns, and the repair may spend 20% of area for 1% of the
# period (run 028-update-rate).
export ECO_SURPLUS_HOLD = 0.4
export ECO_AREA_PER_PERIOD = 20

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_checks.tcl
