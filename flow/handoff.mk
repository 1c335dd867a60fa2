HANDOFF_DIR = $(FLOW_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_RCX = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
handoff_layout = $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(1)

# Sign-off times the slow corner with 12% more wire capacitance than the nominal extraction and the fast corner with 12% less.
HANDOFF_RC_SCALES = slow 1.12 fast 0.88

HANDOFF_LEVELS = icm_part icm_top
HANDOFF_MODES = func bist shift
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS), \
  $(HANDOFF_DIR)/gds/$(level).gds $(HANDOFF_DIR)/lef/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/lib/$(level)_$(corner).lib $(HANDOFF_DIR)/spef/$(level)_$(corner).spef) \
  $(HANDOFF_DIR)/verilog/$(level).v $(HANDOFF_DIR)/verilog/$(level).pg.v \
  $(foreach mode,$(HANDOFF_MODES) flow ports,$(HANDOFF_DIR)/sdc/$(level)_$(mode).sdc)) \
  $(HANDOFF_DIR)/sdc/icm_part_allocator.sdc

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.txt
	cat $<

# layouts
$(HANDOFF_DIR)/gds/icm_part.gds: $(part_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/gds/icm_top.gds: $(top_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# The partition's abstract and timing views are the ones that the top was signed off with.
$(HANDOFF_DIR)/lef/icm_part.lef: $(PART_SIGNOFF_VIEWS)/icm_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART_SIGNOFF_VIEWS)/icm_part_$(corner).lib)
	mkdir -p $(@D) $(HANDOFF_DIR)/lib
	cp $(foreach corner,$(VIEW_CORNERS),$(PART_SIGNOFF_VIEWS)/icm_part_$(corner).lib) $(HANDOFF_DIR)/lib/
	cp $< $@
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/lib/icm_part_$(corner).lib): $(HANDOFF_DIR)/lef/icm_part.lef

# the top's views, one session a corner, with the partition's view of the same corner
$(HANDOFF_DIR)/lef/icm_top.lef: $(top_FINAL)/6_final.odb $(SCRIPTS)/views.tcl $(SCRIPTS)/kit_vias.tcl $(top_SDCS) $(PART_SIGNOFF_VIEWS)/icm_part.lef
	rm -rf $(HANDOFF_WORK)/views && mkdir -p $(HANDOFF_WORK)/views $(@D) $(HANDOFF_DIR)/lib
	$(foreach corner,$(VIEW_CORNERS),VIEW_DB=$< VIEW_CORNER=$(corner) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_OUT=$(HANDOFF_WORK)/views VIEW_TOP=icm_top \
	  VIEW_LIBS="$(call corner_libs,$(corner),$(TOP_MEMORIES)) $(PART_SIGNOFF_VIEWS)/icm_part_$(corner).lib" VIEW_SDC=$(CONSTRAINTS)/icm_top_flow.sdc \
	  VIEW_KIT_VIAS=1 VIEW_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl VIEW_TREE_BUILT=1 VIEW_RCX=$(HANDOFF_RCX) \
	  $(call handoff_layout,$(SCRIPTS)/views.tcl) > $(HANDOFF_WORK)/views/$(corner).log 2>&1 && \
	  test -s $(HANDOFF_WORK)/views/icm_top_$(corner).lib && cp $(HANDOFF_WORK)/views/icm_top_$(corner).lib $(HANDOFF_DIR)/lib/ &&) true
	test -s $(HANDOFF_WORK)/views/icm_top.lef
	cp $(HANDOFF_WORK)/views/icm_top.lef $@
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/lib/icm_top_$(corner).lib): $(HANDOFF_DIR)/lef/icm_top.lef

# netlists and parasitics of one level: $(call handoff_level,level,results)
define handoff_level
$(HANDOFF_DIR)/verilog/$(1).v: $(2)/6_final.odb $(SCRIPTS)/handoff_netlist.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$$< HANDOFF_OUT=$$(@D) HANDOFF_TOP=$(1) $$(call handoff_layout,$(SCRIPTS)/handoff_netlist.tcl) > $(HANDOFF_WORK)/$(1)_netlist.log 2>&1
	test -s $$@ && test -s $(HANDOFF_DIR)/verilog/$(1).pg.v
$(HANDOFF_DIR)/verilog/$(1).pg.v: $(HANDOFF_DIR)/verilog/$(1).v

$(HANDOFF_DIR)/spef/$(1)_typ.spef: $(2)/6_final.odb $(SCRIPTS)/handoff_spef.tcl $(SCRIPTS)/kit_vias.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$$< HANDOFF_OUT=$$(@D) HANDOFF_TOP=$(1) HANDOFF_RCX=$(HANDOFF_RCX) HANDOFF_RC_SCALES="$(HANDOFF_RC_SCALES)" \
	  $$(call handoff_layout,$(SCRIPTS)/handoff_spef.tcl) > $(HANDOFF_WORK)/$(1)_spef.log 2>&1
	$$(foreach corner,$(VIEW_CORNERS),test -s $(HANDOFF_DIR)/spef/$(1)_$$(corner).spef &&) true
$(HANDOFF_DIR)/spef/$(1)_slow.spef $(HANDOFF_DIR)/spef/$(1)_fast.spef: $(HANDOFF_DIR)/spef/$(1)_typ.spef

$(HANDOFF_DIR)/sdc/$(1)_%.sdc: $(CONSTRAINTS)/$(1)_%.sdc
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_level,icm_part,$(part_FINAL)))
$(eval $(call handoff_level,icm_top,$(top_FINAL)))

# file list with sizes and checksums
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && { echo "hand-off views of commit $$(git -C $(FLOW_ROOT) rev-parse --short HEAD), made by make handoff"; \
	  echo "icm_part from 6_final.odb of $$(date -r $(part_FINAL)/6_final.odb '+%F %H:%M'), icm_top from 6_final.odb of $$(date -r $(top_FINAL)/6_final.odb '+%F %H:%M')"; \
	  echo; printf "%-32s %12s  %s\n" md5 bytes file; \
	  for file in $(HANDOFF_FILES:$(HANDOFF_DIR)/%=%); do \
	    printf "%-32s %12d  %s\n" $$(md5sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; done; } > $@.new
	mv $@.new $@

# the partition's port budgets as the routed top meets them at each position, late at the slow corner and early at the
# fast one, in each mode; the partition's own reference once a corner
HANDOFF_BUDGET_CORNERS = slow fast
HANDOFF_BUDGET_MODES = func bist shift
handoff_budget = HANDOFF_CORNER=$(1) HANDOFF_DB=$(2)/6_final.odb HANDOFF_LIBS="$(3)" HANDOFF_SDC=$(CONSTRAINTS)/$(4)_$(5).sdc \
  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(4)_$(1).spef HANDOFF_OUT=$(HANDOFF_WORK)/budgets/$(6).txt
HANDOFF_BUDGET_FILES = $(foreach mode,$(HANDOFF_BUDGET_MODES),$(foreach corner,$(HANDOFF_BUDGET_CORNERS),$(HANDOFF_WORK)/budgets/icm_top_$(mode)_$(corner).txt))
$(HANDOFF_WORK)/budgets/done: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_BUDGET_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef)) \
  $(SCRIPTS)/handoff_budgets.tcl \
  $(part_SDCS) $(top_SDCS) $(foreach corner,$(HANDOFF_BUDGET_CORNERS),$(PART_SIGNOFF_VIEWS)/icm_part_$(corner).lib)
	rm -rf $(@D) && mkdir -p $(@D)
	$(foreach corner,$(HANDOFF_BUDGET_CORNERS),\
	  $(call handoff_budget,$(corner),$(part_FINAL),$(call corner_libs,$(corner),$(PART_MEMORIES)),icm_part,func,icm_part_$(corner)) \
	    $(call handoff_layout,$(SCRIPTS)/handoff_budgets.tcl) > $(@D)/icm_part_$(corner).log 2>&1 && \
	  insertion=$$(awk '$$1 == "insertion" { print $$3 }' $(@D)/icm_part_$(corner).txt) && test -n "$$insertion" && \
	  $(foreach mode,$(HANDOFF_BUDGET_MODES),\
	  HANDOFF_PART_INSERTION=$$insertion $(call handoff_budget,$(corner),$(top_FINAL),$(call corner_libs,$(corner),$(TOP_MEMORIES)) $(PART_SIGNOFF_VIEWS)/icm_part_$(corner).lib,icm_top,$(mode),icm_top_$(mode)_$(corner)) \
	    $(call handoff_layout,$(SCRIPTS)/handoff_budgets.tcl) > $(@D)/icm_top_$(mode)_$(corner).log 2>&1 && \
	  test $$(grep -c '^pin ' $(@D)/icm_top_$(mode)_$(corner).txt) -gt 0 &&)) true
	touch $@
$(HANDOFF_BUDGET_FILES) $(HANDOFF_WORK)/budgets/icm_part_slow.txt $(HANDOFF_WORK)/budgets/icm_part_fast.txt: $(HANDOFF_WORK)/budgets/done

.PHONY: handoff-budgets
handoff-budgets: $(HANDOFF_WORK)/budgets/done

# The budgets are the port groups of the partition's port constraints. The test pins carry data only while scan_en
# is 1, so they are judged in shift mode, and the others in the functional and BIST modes.
PORT_BUDGET_SDC = $(CONSTRAINTS)/icm_part_ports.sdc $(CONSTRAINTS)/icm_part_allocator.sdc
PORT_BUDGET_TEST_PORTS = 'scan_en' 'scan_in*' 'scan_out*'
port_budgets = python3 -B $(FLOW_ROOT)/checks/port_budgets.py --sdc $(PORT_BUDGET_SDC) --test-ports $(PORT_BUDGET_TEST_PORTS) \
  $(foreach mode,$(HANDOFF_BUDGET_MODES),--mode $(mode) $(1)/icm_top_$(mode)_slow.txt $(1)/icm_top_$(mode)_fast.txt)

# pin order of both routed levels against the committed list, which differs only in its first line, the commit
PIN_ORDER_DOC = $(FLOW_ROOT)/doc/pin_order.rst
PIN_ORDER_INPUTS = $(part_FINAL)/6_final.def $(top_FINAL)/6_final.def $(PART_VIEWS)/icm_part.lef $(FLOW_ROOT)/checks/pin_order.py
pin_order = python3 -B $(FLOW_ROOT)/checks/pin_order.py --partition $(1) --top $(top_FINAL)/6_final.def --lef $(PART_VIEWS)/icm_part.lef \
  --commit $$(git -C $(FLOW_ROOT) rev-parse --short HEAD) --out $(2)
pin_order_check = status=0; $(call pin_order,$(1),$(2)) || status=1; \
  diff <(tail -n +2 $(PIN_ORDER_DOC)) <(tail -n +2 $(2)) > $(2:.rst=.diff) || { echo "FAIL pin order differs from doc/pin_order.rst:"; head -20 $(2:.rst=.diff); status=1; }; \
  exit $$status

.PHONY: pin-order pin-order-check pin-order-check-damaged
pin-order: $(PIN_ORDER_INPUTS)
	$(call pin_order,$(part_FINAL)/6_final.def,$(PIN_ORDER_DOC))

pin-order-check: $(PIN_ORDER_INPUTS)
	mkdir -p $(HANDOFF_DIR)
	$(call pin_order_check,$(part_FINAL)/6_final.def,$(HANDOFF_DIR)/pin_order.rst)

# one east pin of a copy of the partition moved 20 um north, past its neighbours
PIN_ORDER_MOVED = rsp_data[40]
pin-order-check-damaged: $(PIN_ORDER_INPUTS)
	mkdir -p $(HANDOFF_WORK)/damaged
	awk -v pin='$(PIN_ORDER_MOVED)' '$$1 == "-" { moving = ($$2 == pin) } moving && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") { $$5 += 20000; moving = 0; moved = 1 } \
	  { print } END { exit !moved }' $(part_FINAL)/6_final.def > $(HANDOFF_WORK)/damaged/icm_part_moved.def
	if ( $(call pin_order_check,$(HANDOFF_WORK)/damaged/icm_part_moved.def,$(HANDOFF_WORK)/damaged/pin_order.rst) ) > $(HANDOFF_WORK)/damaged/pin_order.log 2>&1; then \
	  echo "pin order check passed a moved pin"; exit 1; fi
	grep -F -q '``$(PIN_ORDER_MOVED)``' $(HANDOFF_WORK)/damaged/pin_order.diff || { echo "pin order check failed, but not on $(PIN_ORDER_MOVED)"; exit 1; }
	echo "pin order check fails on a moved pin:"; grep -E "^FAIL" $(HANDOFF_WORK)/damaged/pin_order.log; grep -F '``$(PIN_ORDER_MOVED)``' $(HANDOFF_WORK)/damaged/pin_order.diff

# the generated tables of the integration notes, from the flow's reports, the hand-off budgets and the project's own clock and BIST runs
INTEGRATION_DOC = $(FLOW_ROOT)/doc/integration.rst
.PHONY: integration-tables handoff-docs
integration-tables: $(HANDOFF_WORK)/budgets/done $(HANDOFF_DIR)/lef/icm_top.lef
	python3 -B $(FLOW_ROOT)/checks/integration_tables.py --doc $(INTEGRATION_DOC) --commit $$(git -C $(FLOW_ROOT) rev-parse --short HEAD) \
	  --part-chains $(part_WORK)/reports/ihp-sg13g2/icm_part/base/scan_chains.rpt --top-chains $(top_WORK)/reports/ihp-sg13g2/icm_top/base/scan_chains.rpt \
	  --clock-part $(OWN_WORK)/clock/icm_part/clock_tree.txt --clock-top $(OWN_WORK)/clock/icm_top/clock_tree.txt \
	  --own-part-source $(OWN_WORK)/icm_part.source --own-top-source $(OWN_WORK)/icm_top.source --bist $(OWN_SIM_DIR)/bist.log \
	  --part-ports-sdc $(PORT_BUDGET_SDC) $(foreach mode,$(HANDOFF_BUDGET_MODES),--budget-mode $(mode) $(HANDOFF_WORK)/budgets/icm_top_$(mode)_slow.txt \
	  $(HANDOFF_WORK)/budgets/icm_top_$(mode)_fast.txt) --test-ports $(PORT_BUDGET_TEST_PORTS) --insertion-slow $(HANDOFF_WORK)/budgets/icm_part_slow.txt \
	  --insertion-fast $(HANDOFF_WORK)/budgets/icm_part_fast.txt --pending $(FLOW_ROOT)/signoff/pending \
	  --top-def $(top_FINAL)/6_final.def --part-def $(part_FINAL)/6_final.def --top-lef $(HANDOFF_DIR)/lef/icm_top.lef \
	  --traced $(OWN_WORK)/scan/icm_top.txt

# everything for a release from the final databases: views, committed pin order and tables, with fresh clock, chain and BIST runs
handoff-docs: handoff
	$(MAKE) --no-print-directory own-clock-tree own-scan-chains own-bist
	$(MAKE) --no-print-directory pin-order integration-tables
