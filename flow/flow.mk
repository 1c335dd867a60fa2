FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/tools/flow.mk

FLOW_THREADS ?= 8
CORNERS ?= slow fast
SYNTH_CLOCK_GATING ?= 1
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT FLOW_HOME

CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SCRIPTS = $(FLOW_ROOT)/flow/scripts
CONSTRAINTS = $(FLOW_ROOT)/flow/constraints
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json)

# The kit bars its clock gate from use, and the flow takes the list only from the command line.
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_ROOT)/build/$(2) NUM_CORES=$(FLOW_THREADS) CORNERS="$(CORNERS)" DONT_USE_CELLS="$(DONT_USE)"

STDCELL_SLOW = $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Liberty of one corner: $(call corner_libs,corner,memories) and the partition's views for the top
corner_stdcell = $(CELL_DIR)/lib/sg13g2_stdcell_$(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C)).lib
corner_libs = $(call corner_stdcell,$(1)) $(foreach m,$(2),$(SRAM_DIR)/lib/$(m)_$(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m55C)).lib)
corner_views = $(foreach b,$(2),$(PART_VIEWS)/$(b)_$(1).lib)
TECH_LEFS = $(CELL_DIR)/lef/sg13g2_tech.lef $(CELL_DIR)/lef/sg13g2_stdcell.lef
PART_MEMORIES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_MEMORIES = RM_IHPSG13_1P_256x16_c2_bm_bist

.PHONY: part top
part: part-place
top: top-place

# one level: $(call level,name,top module,build folder,memories,extra synthesis libraries,black boxes)
define level
$(1)_WORK = $(FLOW_ROOT)/build/$(3)
$(1)_RESULTS = $$($(1)_WORK)/results/ihp-sg13g2/$(2)/base
$(1)_FLOORPLAN = $(FLOW_ROOT)/flow/$(2)/config.mk $(FLOW_ROOT)/flow/kit.mk $$(wildcard $(SCRIPTS)/floorplan*.tcl $(SCRIPTS)/macros_*.tcl \
  $(SCRIPTS)/fences_*.tcl $(SCRIPTS)/pins_*.tcl $(SCRIPTS)/pdn_*.tcl) $(addprefix $(SCRIPTS)/,after_floorplan.tcl scan_swap.tcl capture.tcl tracks.tcl fastroute.tcl tapcell.tcl)
$(1)_SDCS = $$(wildcard $(CONSTRAINTS)/$(2)_*.sdc)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-views
$(1)-synth: $$($(1)_RESULTS)/1_2_yosys.v
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.def
$(1)-place: $$($(1)_RESULTS)/3_place.def
$(1)-cts: $$($(1)_RESULTS)/4_cts.def
$(1)-route: $$($(1)_RESULTS)/5_route.def
$(1)-final: $$($(1)_RESULTS)/6_final.gds $$($(1)_RESULTS)/6_final.def
$(1)-views: $$($(1)_WORK)/views/$(2).lef

$$($(1)_RESULTS)/1_2_yosys.v: $(RTL_FILES) $(TOOLS_DIR)/synth.tcl $$($(1)_SDCS) $(5)
	mkdir -p $$($(1)_WORK)/synth $$($(1)_RESULTS)
	$$(call synthesize,$(2),$$($(1)_WORK)/synth,$(CONSTRAINTS)/$(2)_flow.sdc,$(STDCELL_SLOW) $(foreach m,$(4),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(5),$(TECH_LEFS) $(foreach m,$(4),$(SRAM_DIR)/lef/$(m).lef),$(RTL_FILES),$(6)) > $$($(1)_WORK)/synth/synth.log 2>&1
	cp $$($(1)_WORK)/synth/$(2).v $$@
	echo "source $(CONSTRAINTS)/$(2)_flow.sdc" > $$($(1)_RESULTS)/1_2_yosys.sdc

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_FLOORPLAN)
	$$(call orfs,$(2),$(3)) do-1_synth do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/after_global_place.tcl $(SCRIPTS)/place_repair.tcl $(SCRIPTS)/reset_tree.tcl
	$$(call orfs,$(2),$(3)) do-place

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $(SCRIPTS)/cts_pre.tcl $(SCRIPTS)/cts_post.tcl $(SCRIPTS)/memory_clock.tcl
	$$(call orfs,$(2),$(3)) do-cts

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/4_cts.odb $(SCRIPTS)/antenna_edges.tcl $(SCRIPTS)/before_global_route.tcl $(SCRIPTS)/strip_stacks.tcl $(SCRIPTS)/before_global_route_part.tcl $(SCRIPTS)/rail_stacks.tcl $(SCRIPTS)/stack_boxes.tcl $(SCRIPTS)/after_global_route.tcl $(SCRIPTS)/before_route.tcl $(SCRIPTS)/after_route.tcl $(SCRIPTS)/routed_nets.tcl \
  $(SCRIPTS)/memory_clock.tcl $(ROUTED_EDIT_TCL) $(ROUTED_REPAIR_TCL)
	$$(call orfs,$(2),$(3)) do-route

# the final report writes the DEF beside the database, and the GDS merges the macros' own
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb $(SCRIPTS)/final_checks.tcl $(SCRIPTS)/memory_clock.tcl
	$$(call orfs,$(2),$(3)) do-finish
$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/6_final.odb
	test -s $$@
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$(call orfs,$(2),$(3)) do-gds

$$($(1)_RESULTS)/%.def: $$($(1)_RESULTS)/%.odb $(SCRIPTS)/write_def.tcl
	DEF_DB=$$< DEF_OUT=$$@ $$(call layout,$(SCRIPTS)/write_def.tcl)

$$($(1)_WORK)/views/$(2).lef: $$($(1)_RESULTS)/$$(VIEW_STAGE).odb $(SCRIPTS)/views.tcl $$($(1)_SDCS)
	mkdir -p $$($(1)_WORK)/views
	$$(foreach corner,$(VIEW_CORNERS),VIEW_DB=$$< VIEW_CORNER=$$(corner) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_OUT=$$($(1)_WORK)/views VIEW_TOP=$(2) \
	  VIEW_LIBS="$$(call corner_libs,$$(corner),$(4)) $$(call corner_views,$$(corner),$(6))" VIEW_SDC=$(CONSTRAINTS)/$(2)_flow.sdc \
	  VIEW_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl VIEW_TREE_BUILT=$$(if $$(filter 2_% 3_%,$$(VIEW_STAGE)),0,1) \
	  VIEW_RCX=$$(if $$(filter 5_% 6_%,$$(VIEW_STAGE)),$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules,) \
	  $$(call layout,$(SCRIPTS)/views.tcl) > $$($(1)_WORK)/views/$$(corner).log 2>&1 &&) true
endef

VIEW_STAGE ?= 6_final
# sign-off reads a typical view beside the two corners that the flow repairs
VIEW_CORNERS = $(CORNERS) typ
PART_VIEWS = $(FLOW_ROOT)/build/flow-part/views
$(eval $(call level,part,icm_part,flow-part,$(PART_MEMORIES),,))
$(eval $(call level,top,icm_top,flow-top,$(TOP_MEMORIES),$(PART_VIEWS)/icm_part_slow.lib,icm_part))
$(top_RESULTS)/6_final.gds: $(part_RESULTS)/6_final.gds

# floorplan and scan targets on the placed design, and once on a damaged copy that must fail
CHECK_STAGE ?= 3_place
check_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(CELL_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(PART_MEMORIES) $(TOP_MEMORIES),$(SRAM_DIR)/lef/$(m).lef) $(wildcard $(PART_VIEWS)/icm_part.lef)
check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk CHECK_LEFS="$(check_lefs)" \
  $(CHECK_EXE) -exit -no_init $(FLOW_ROOT)/checks/floorplan_check.tcl
CHECK_EXE ?= openroad

.PHONY: part-check top-check check-damaged
part-check: $(part_RESULTS)/$(CHECK_STAGE).def
	$(call check,icm_part,$<) > $(part_WORK)/floorplan_check.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|  )|passed" $(part_WORK)/floorplan_check.log; exit $$status
top-check: $(top_RESULTS)/$(CHECK_STAGE).def
	$(call check,icm_top,$<) > $(top_WORK)/floorplan_check.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|  )|passed" $(top_WORK)/floorplan_check.log; exit $$status
check-damaged: $(part_RESULTS)/$(CHECK_STAGE).def flow-gate-damaged
	CHECK_DEF=$< CHECK_BAD_DEF=$(part_WORK)/damaged.def CHECK_LEFS="$(check_lefs)" $(CHECK_EXE) -exit -no_init $(FLOW_ROOT)/checks/floorplan_bad.tcl > $(part_WORK)/damaged.log 2>&1
	if $(call check,icm_part,$(part_WORK)/damaged.def) > $(part_WORK)/floorplan_damaged.log 2>&1; then \
	  echo "floorplan check passed a damaged design"; exit 1; fi
	grep -E "^FAIL|passed" $(part_WORK)/floorplan_damaged.log

$(PART_VIEWS)/icm_part_slow.lib $(PART_VIEWS)/icm_part_fast.lib $(PART_VIEWS)/icm_part_typ.lib: $(PART_VIEWS)/icm_part.lef

# routed-stage ECO
# Each level's flow ends in its own database; the ECO takes that, repairs it on the kit's via resistance as sign-off
# extracts (flow/scripts/eco.tcl), and writes it as the fill stage of a flow variant of its own, whose final report and
# GDS the flow then makes. The ECO's results are the delivered layouts. The top's ECO reads the sign-off views of the
# partition's ECO and merges that partition's GDS.
ECO_VARIANT = eco
PART_SIGNOFF_VIEWS = $(FLOW_ROOT)/build/flow-part/signoff-views
part_FINAL = $(part_WORK)/results/ihp-sg13g2/icm_part/$(ECO_VARIANT)
top_FINAL = $(top_WORK)/results/ihp-sg13g2/icm_top/$(ECO_VARIANT)
# a saved stage of a level, $(call stage_results,part or top,stage): the ECO's results for 6_final, the flow's for the rest
stage_results = $(if $(filter 6_final,$(2)),$($(1)_FINAL),$($(1)_RESULTS))
ECO_SCRIPTS = $(SCRIPTS)/eco.tcl $(SCRIPTS)/kit_vias.tcl $(SCRIPTS)/memory_clock.tcl $(SCRIPTS)/routed_nets.tcl $(ROUTED_REPAIR_TCL) $(ROUTED_EDIT_TCL)
# $(call eco,level,build folder,flow results,ECO results,make variables); the recipe calls make amid other commands, so
# make -n runs it for real
eco = mkdir -p $(4) && cp $(3)/5_route.sdc $(3)/6_1_fill.sdc $(4)/ && rm -f $(4)/6_1_fill.odb && \
  ECO_DB=$(3)/6_final.odb ECO_OUT=$(4)/6_1_fill.odb $(call orfs,$(1),$(2)) FLOW_VARIANT=$(ECO_VARIANT) $(5) \
    run RUN_SCRIPT=$(SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null && \
  grep -q "^eco after:" $(FLOW_ROOT)/build/$(2)/logs/ihp-sg13g2/$(1)/$(ECO_VARIANT)/6_0_eco.log && test -s $(4)/6_1_fill.odb && \
  $(call orfs,$(1),$(2)) FLOW_VARIANT=$(ECO_VARIANT) $(5) do-6_final.sdc do-6_report do-gds

.PHONY: part-eco top-eco
part-eco: $(part_FINAL)/6_final.gds
top-eco: $(top_FINAL)/6_final.gds
$(part_FINAL)/6_final.gds: $(part_RESULTS)/6_final.gds $(ECO_SCRIPTS) $(part_SDCS) $(FLOW_ROOT)/flow/icm_part/config.mk
	$(call eco,icm_part,flow-part,$(part_RESULTS),$(part_FINAL),)
$(top_FINAL)/6_final.gds: $(top_RESULTS)/6_final.gds $(part_FINAL)/6_final.gds $(PART_SIGNOFF_VIEWS)/icm_part.lef $(ECO_SCRIPTS) $(top_SDCS) $(FLOW_ROOT)/flow/icm_top/config.mk
	$(call eco,icm_top,flow-top,$(top_RESULTS),$(top_FINAL),PARTITION_VIEWS=$(PART_SIGNOFF_VIEWS) PARTITION_GDS=$(part_FINAL)/6_final.gds)
$(part_FINAL)/6_final.odb $(part_FINAL)/6_final.def: $(part_FINAL)/6_final.gds
	test -s $@
$(top_FINAL)/6_final.odb $(top_FINAL)/6_final.def: $(top_FINAL)/6_final.gds
	test -s $@

# The top is built from the partition's views above, which carry the platform's via resistance. The top's ECO, sign-off
# and the hand-off read these, written from the partition's ECO with the kit's, as sign-off extracts the partition itself.
.PHONY: part-signoff-views
part-signoff-views: $(PART_SIGNOFF_VIEWS)/icm_part.lef
$(PART_SIGNOFF_VIEWS)/icm_part.lef: $(part_FINAL)/6_final.odb $(SCRIPTS)/views.tcl $(SCRIPTS)/kit_vias.tcl $(part_SDCS)
	mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),VIEW_KIT_VIAS=1 VIEW_DB=$< VIEW_CORNER=$(corner) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_OUT=$(@D) VIEW_TOP=icm_part \
	  VIEW_LIBS="$(call corner_libs,$(corner),$(PART_MEMORIES))" VIEW_SDC=$(CONSTRAINTS)/icm_part_flow.sdc \
	  VIEW_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl VIEW_TREE_BUILT=1 VIEW_RCX=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(call layout,$(SCRIPTS)/views.tcl) > $(@D)/$(corner).log 2>&1 && grep -q "^vias: kit resistance" $(@D)/$(corner).log &&) true
	test -s $(@D)/icm_part_slow.lib && test -s $(@D)/icm_part_fast.lib && test -s $(@D)/icm_part_typ.lib
$(PART_SIGNOFF_VIEWS)/icm_part_slow.lib $(PART_SIGNOFF_VIEWS)/icm_part_fast.lib $(PART_SIGNOFF_VIEWS)/icm_part_typ.lib: $(PART_SIGNOFF_VIEWS)/icm_part.lef

# Budget views of the partition (flow/scripts/budget_view.py): its sign-off view with every port arc replaced by its
# group's budget. The flow does not use them; run 026-budgets timed the top's flow by them.
PART_BUDGET_VIEWS = $(FLOW_ROOT)/build/flow-part/budget-views
.PHONY: part-budget-views
part-budget-views: $(PART_SIGNOFF_VIEWS)/icm_part.lef $(SCRIPTS)/budget_view.py
	mkdir -p $(PART_BUDGET_VIEWS)
	$(foreach corner,$(CORNERS),python3 -B $(SCRIPTS)/budget_view.py --lib $(PART_SIGNOFF_VIEWS)/icm_part_$(corner).lib \
	  --sdc $(CONSTRAINTS)/icm_part_ports.sdc $(CONSTRAINTS)/icm_part_allocator.sdc --clock $(PART_SIGNOFF_VIEWS)/icm_part_$(corner)_clock.txt \
	  --period 6.667 --setup-uncertainty 0.2 --hold-uncertainty 0.05 --out $(PART_BUDGET_VIEWS)/icm_part_$(corner).lib &&) true

# The router's own check of each level's ECO database, for the gate: rule markers and antennas, since the ECO routes
# again after the flow's detailed route has written its markers. $(call route_check,database,reports,logs)
route_check = rm -f $(2)/6_final_drc.rpt $(2)/6_final_antenna.rpt && \
  ROUTE_CHECK_DB=$(1) ROUTE_CHECK_DRC=$(2)/6_final_drc.rpt ROUTE_CHECK_ANTENNA=$(2)/6_final_antenna.rpt \
  $(call layout,$(FLOW_ROOT)/checks/route_check.tcl) > $(3)/6_final_route_check.log 2>&1
eco_reports = $($(1)_WORK)/reports/ihp-sg13g2/$(2)/$(ECO_VARIANT)
eco_logs = $($(1)_WORK)/logs/ihp-sg13g2/$(2)/$(ECO_VARIANT)
part_ROUTE_CHECK = $(call eco_logs,part,icm_part)/6_final_route_check.log
top_ROUTE_CHECK = $(call eco_logs,top,icm_top)/6_final_route_check.log
$(part_ROUTE_CHECK): $(part_FINAL)/6_final.gds $(FLOW_ROOT)/checks/route_check.tcl
	$(call route_check,$(part_FINAL)/6_final.odb,$(call eco_reports,part,icm_part),$(call eco_logs,part,icm_part))
$(top_ROUTE_CHECK): $(top_FINAL)/6_final.gds $(FLOW_ROOT)/checks/route_check.tcl
	$(call route_check,$(top_FINAL)/6_final.odb,$(call eco_reports,top,icm_top),$(call eco_logs,top,icm_top))

# The routed levels against their reports, the flow's own and the ECO's, which are the delivered layouts. A miss
# passes only while signoff/pending lists it, under a key that names the ECO variant for the ECO's items.
FLOW_GATE = python3 $(FLOW_ROOT)/checks/flow_gate.py
.PHONY: flow-gate flow-gate-damaged
flow-gate: $(part_RESULTS)/6_final.gds $(top_RESULTS)/6_final.gds $(PART_VIEWS)/icm_part.lef $(PART_SIGNOFF_VIEWS)/icm_part.lef \
  $(part_ROUTE_CHECK) $(top_ROUTE_CHECK)
	status=0; \
	$(FLOW_GATE) icm_part $(part_WORK) signoff/pending $(PART_VIEWS) || status=1; \
	$(FLOW_GATE) icm_part $(part_WORK) signoff/pending $(PART_SIGNOFF_VIEWS) --variant $(ECO_VARIANT) || status=1; \
	$(FLOW_GATE) icm_top $(top_WORK) signoff/pending || status=1; \
	$(FLOW_GATE) icm_top $(top_WORK) signoff/pending --variant $(ECO_VARIANT) || status=1; \
	exit $$status

# Copies of the partition's reports with a hold line dropped, a router marker added and an SRAM branch out of its
# window, then of its ECO reports with negative setup slack and an unrouted net, and the router's check run on a copy
# of the ECO's database with one cell moved onto its neighbour. The gate must fail on each. The ECO's copies are judged
# once with the flow's key of the slack listed, which must not excuse the ECO, once with the ECO's key, which must,
# and once without their marker file.
DAMAGED_ECO = $(part_WORK)/damaged_eco_gate
DAMAGED_ECO_REPORTS = $(DAMAGED_ECO)/reports/ihp-sg13g2/icm_part/$(ECO_VARIANT)
flow-gate-damaged: $(part_RESULTS)/6_final.gds $(part_ROUTE_CHECK) $(PART_SIGNOFF_VIEWS)/icm_part.lef $(FLOW_ROOT)/checks/route_damage.tcl
	rm -rf $(part_WORK)/damaged_gate && mkdir -p $(part_WORK)/damaged_gate
	cp -r $(part_WORK)/reports $(part_WORK)/logs $(part_WORK)/damaged_gate/
	mkdir -p $(part_WORK)/damaged_gate/results/ihp-sg13g2/icm_part/base
	ln -s $(part_RESULTS)/6_final.def $(part_RESULTS)/6_final.gds $(part_WORK)/damaged_gate/results/ihp-sg13g2/icm_part/base/
	sed -i '/^hold fast/d' $(part_WORK)/damaged_gate/reports/ihp-sg13g2/icm_part/base/6_final_checks.rpt
	sed -i '0,/within/s/early by [0-9.]* ns, within/early by 0.950 ns, outside/' $(part_WORK)/damaged_gate/reports/ihp-sg13g2/icm_part/base/4_cts_memory_clock.rpt
	printf 'violation type: Short\n\tsrcs: net:VSS\n\tbbox = (1.0, 1.0) - (2.0, 2.0) on Layer Metal1\n' >> $(part_WORK)/damaged_gate/reports/ihp-sg13g2/icm_part/base/5_route_drc.rpt
	if $(FLOW_GATE) icm_part $(part_WORK)/damaged_gate signoff/pending > $(part_WORK)/flow_gate_damaged.log 2>&1; then \
	  echo "flow gate passed damaged reports"; exit 1; fi
	grep -q "^FAIL hold_fast: no line" $(part_WORK)/flow_gate_damaged.log
	grep -q "^FAIL router_drc: [1-9][0-9]* markers left" $(part_WORK)/flow_gate_damaged.log
	grep -q "^FAIL memory_clock" $(part_WORK)/flow_gate_damaged.log
	grep -E "^FAIL (hold_fast|router_drc|memory_clock)" $(part_WORK)/flow_gate_damaged.log
	rm -rf $(DAMAGED_ECO) && mkdir -p $(DAMAGED_ECO)/reports/ihp-sg13g2/icm_part $(DAMAGED_ECO)/logs/ihp-sg13g2/icm_part \
	  $(DAMAGED_ECO)/results/ihp-sg13g2/icm_part/$(ECO_VARIANT)
	cp -r $(call eco_reports,part,icm_part) $(DAMAGED_ECO)/reports/ihp-sg13g2/icm_part/
	cp -r $(call eco_logs,part,icm_part) $(DAMAGED_ECO)/logs/ihp-sg13g2/icm_part/
	ln -s $(part_FINAL)/6_final.def $(part_FINAL)/6_final.gds $(DAMAGED_ECO)/results/ihp-sg13g2/icm_part/$(ECO_VARIANT)/
	sed -i 's/^setup slow wns .*/setup slow wns -0.250 tns -3.100/; s/^unrouted nets .*/unrouted nets 1/' $(DAMAGED_ECO_REPORTS)/6_final_checks.rpt
	ROUTE_DAMAGE_DB=$(part_FINAL)/6_final.odb ROUTE_DAMAGE_OUT=$(DAMAGED_ECO)/6_final_moved.odb \
	  $(call layout,$(FLOW_ROOT)/checks/route_damage.tcl) > $(DAMAGED_ECO)/route_damage.log 2>&1
	$(call route_check,$(DAMAGED_ECO)/6_final_moved.odb,$(DAMAGED_ECO_REPORTS),$(DAMAGED_ECO)/logs/ihp-sg13g2/icm_part/$(ECO_VARIANT))
	{ cat signoff/pending; echo "flow_icm_part_setup_slow  the flow's own key, which must not excuse the ECO"; } > $(DAMAGED_ECO)/pending_flow
	{ cat signoff/pending; echo "flow_icm_part_$(ECO_VARIANT)_setup_slow  the ECO's key"; } > $(DAMAGED_ECO)/pending_eco
	if $(FLOW_GATE) icm_part $(DAMAGED_ECO) $(DAMAGED_ECO)/pending_flow $(PART_SIGNOFF_VIEWS) --variant $(ECO_VARIANT) > $(part_WORK)/flow_gate_damaged_eco.log 2>&1; then \
	  echo "flow gate passed damaged ECO reports"; exit 1; fi
	grep -q "^FAIL $(ECO_VARIANT)_setup_slow: WNS -0.250 ns" $(part_WORK)/flow_gate_damaged_eco.log
	grep -q "^FAIL $(ECO_VARIANT)_unrouted: 1 found" $(part_WORK)/flow_gate_damaged_eco.log
	grep -q "^FAIL $(ECO_VARIANT)_router_drc: [1-9][0-9]* markers left (.*Short" $(part_WORK)/flow_gate_damaged_eco.log
	if $(FLOW_GATE) icm_part $(DAMAGED_ECO) $(DAMAGED_ECO)/pending_eco $(PART_SIGNOFF_VIEWS) --variant $(ECO_VARIANT) > $(part_WORK)/flow_gate_damaged_eco_listed.log 2>&1; then \
	  echo "flow gate passed damaged ECO reports with one item listed"; exit 1; fi
	grep -q "^OPEN $(ECO_VARIANT)_setup_slow: .*as flow_icm_part_$(ECO_VARIANT)_setup_slow" $(part_WORK)/flow_gate_damaged_eco_listed.log
	grep -q "^FAIL $(ECO_VARIANT)_unrouted" $(part_WORK)/flow_gate_damaged_eco_listed.log
	rm $(DAMAGED_ECO_REPORTS)/6_final_drc.rpt
	if $(FLOW_GATE) icm_part $(DAMAGED_ECO) $(DAMAGED_ECO)/pending_eco $(PART_SIGNOFF_VIEWS) --variant $(ECO_VARIANT) > $(part_WORK)/flow_gate_damaged_eco_missing.log 2>&1; then \
	  echo "flow gate passed ECO reports without their router markers"; exit 1; fi
	grep -q "^FAIL $(ECO_VARIANT)_6_final_drc.rpt: .* is missing" $(part_WORK)/flow_gate_damaged_eco_missing.log
	grep -h -E "^(FAIL|OPEN) $(ECO_VARIANT)_(setup_slow|unrouted|router_drc|6_final_drc)" $(part_WORK)/flow_gate_damaged_eco.log \
	  $(part_WORK)/flow_gate_damaged_eco_listed.log $(part_WORK)/flow_gate_damaged_eco_missing.log

# vertical track use across the top's west strip, from the routed DEF
.PHONY: top-strip
top-strip: $(top_RESULTS)/6_final.def $(SCRIPTS)/west_strip.py
	set -o pipefail; strip=$$(sed -n 's/.*west strip \([0-9.]*\) um.*/\1/p' $(top_WORK)/logs/ihp-sg13g2/icm_top/base/2_1_floorplan.log); \
	test -n "$$strip" && python3 $(SCRIPTS)/west_strip.py $< $$strip 0.48 | tee $(top_WORK)/reports/ihp-sg13g2/icm_top/base/west_strip.rpt

# layout pictures of a saved stage, drawn by OpenROAD from the DEF
PICTURE_STAGE ?= 3_place
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(check_lefs)" PICTURE_DEF=$(2) PICTURE_WIDTH=1600 PICTURE_OUT=$(1) \
  $(CHECK_EXE) -exit -no_init $(SCRIPTS)/picture.tcl

.PHONY: part-picture top-picture
part-picture: $(call stage_results,part,$(PICTURE_STAGE))/$(PICTURE_STAGE).def $(SCRIPTS)/picture.tcl
	mkdir -p $(part_WORK)/pictures
	$(call picture,$(part_WORK)/pictures/icm_part_$(PICTURE_STAGE).png,$<) > $(part_WORK)/pictures/picture.log 2>&1
top-picture: $(call stage_results,top,$(PICTURE_STAGE))/$(PICTURE_STAGE).def $(SCRIPTS)/picture.tcl
	mkdir -p $(top_WORK)/pictures
	$(call picture,$(top_WORK)/pictures/icm_top_$(PICTURE_STAGE).png,$<) > $(top_WORK)/pictures/picture.log 2>&1

# timing of every mode on a saved stage, one session a mode
REPORT_STAGE ?= 3_place
MODES = func bist shift
report = $(foreach mode,$(MODES),REPORT_DB=$(3)/$(REPORT_STAGE).odb REPORT_MODE=$(mode) REPORT_OUT=$(4) \
  REPORT_SDC=$(CONSTRAINTS)/$(1)_$(mode).sdc REPORT_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
  REPORT_TREE_BUILT=$(if $(filter 2_% 3_%,$(REPORT_STAGE)),0,1) \
  REPORT_LIBS_SLOW="$(call corner_libs,slow,$(2)) $(call corner_views,slow,$(5))" \
  REPORT_LIBS_FAST="$(call corner_libs,fast,$(2)) $(call corner_views,fast,$(5))" \
  $(call layout,$(SCRIPTS)/report_mode.tcl) > $(4)/$(mode).log 2>&1 &&) cat $(foreach mode,$(MODES),$(4)/$(mode).rpt)

.PHONY: part-report top-report top-budgets
part-report: $(part_RESULTS)/$(REPORT_STAGE).odb
	mkdir -p $(part_WORK)/modes
	$(call report,icm_part,$(PART_MEMORIES),$(part_RESULTS),$(part_WORK)/modes,)
top-report: $(top_RESULTS)/$(REPORT_STAGE).odb
	mkdir -p $(top_WORK)/modes
	$(call report,icm_top,$(TOP_MEMORIES),$(top_RESULTS),$(top_WORK)/modes,icm_part)

# the top's view of the partition pins, from which the partition budgets are set
top-budgets: $(top_RESULTS)/$(REPORT_STAGE).odb
	mkdir -p $(top_WORK)/modes
	REPORT_DB=$< REPORT_OUT=$(top_WORK)/modes REPORT_SDC=$(CONSTRAINTS)/icm_top_func.sdc REPORT_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  REPORT_TREE_BUILT=$(if $(filter 2_% 3_%,$(REPORT_STAGE)),0,1) \
	  REPORT_LIBS_SLOW="$(call corner_libs,slow,$(TOP_MEMORIES)) $(call corner_views,slow,icm_part)" \
	  REPORT_LIBS_FAST="$(call corner_libs,fast,$(TOP_MEMORIES)) $(call corner_views,fast,icm_part)" \
	  $(call layout,$(SCRIPTS)/budgets.tcl) > $(top_WORK)/modes/budgets.log 2>&1
	cat $(top_WORK)/modes/budgets.rpt
