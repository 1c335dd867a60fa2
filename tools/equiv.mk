# equivalence of each level's last netlist with its RTL
EQUIV_STAGE ?= 6_final
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 300
EQUIV_JOBS = $(TOOLS_DIR)/equiv

# The checker refuses a path through a symbolic link, so the folder is taken from the resolved build link.
EQUIV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
EQUIV_DIR := $(shell mkdir -p $(EQUIV_ROOT)/build && realpath $(EQUIV_ROOT)/build)/equiv

equiv_comma := ,
equiv_quoted = $(subst ' ','$(equiv_comma) ',$(strip $(patsubst %,'%',$(1))))
EQUIV_PART_LIBS = $(STDCELL_SLOW) $(foreach m,$(PART_MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
EQUIV_TOP_LIBS = $(STDCELL_SLOW) $(foreach m,$(TOP_MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# inputs of one level, one folder below the job: $(call equiv_inputs,folder,top,def,libraries,reference options)
define equiv_inputs
rm -rf $(1) && mkdir -p $(1)/in
NETLIST_LEFS="$(check_lefs)" NETLIST_DEF=$(3) NETLIST_OUT=$(1)/in/written.v $(CHECK_EXE) -exit -no_init $(SCRIPTS)/write_netlist.tcl > $(1)/netlist.log 2>&1
python3 $(EQUIV_JOBS)/drop_ports.py $(1)/in/written.v $(1)/in/netlist.v --module $(2) --port scan_out
$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(4)) $(5) --remove-port scan_out --findings $(1)/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
sed -e "s|@LIBERTY@|$(call equiv_quoted,$(4))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" $(EQUIV_JOBS)/$(2).yaml > $(1)/job.yaml
endef

# The exit status alone is the verdict (0 equivalent, 1 different, 2 no answer), and the outer timeout only
# catches a checker that overruns its own budget.
equiv_run = cd $(1) || exit 1; start=$$SECONDS; \
  timeout -k 30 $$(( $(EQUIV_WALL) + 120 )) $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
  echo "$(2): exit $$status after $$(( SECONDS - start )) s" | tee result.txt; \
  sed -n 's/.*Verdict: //p' run.log | cut -c1-200; \
  test $$status -eq $(3)

.PHONY: equiv equiv-part equiv-top equiv-damaged equiv-damaged-top
equiv: equiv-part equiv-top

equiv-part: $(call stage_results,part,$(EQUIV_STAGE))/$(EQUIV_STAGE).def
	$(call equiv_inputs,$(EQUIV_DIR)/icm_part,icm_part,$<,$(EQUIV_PART_LIBS),)
	cp -r $(part_WORK)/synth/stages $(EQUIV_DIR)/icm_part/in/stages
	$(call equiv_run,$(EQUIV_DIR)/icm_part,icm_part $(EQUIV_STAGE),0)

# partitions and SRAMs are compared at their pins
equiv-top: $(call stage_results,top,$(EQUIV_STAGE))/$(EQUIV_STAGE).def
	$(call equiv_inputs,$(EQUIV_DIR)/icm_top,icm_top,$<,$(EQUIV_TOP_LIBS),--blackbox icm_part)
	$(call equiv_run,$(EQUIV_DIR)/icm_top,icm_top $(EQUIV_STAGE),0)

# an AND gate before a partition register becomes an OR, and only a found difference passes
# In the partition a gate ahead of a register of the response merge is changed, whose registers reach the response
# pins within an edge or two. A gate deeper in a bank, the first AND2 found before, left the checker without an answer
# after 254 s on the RTL of 3941ce9.
EQUIV_PART_DAMAGE ?= --scope u_merge. --from-cell sg13g2_and2_1 --to-cell sg13g2_or2_1 \
  --from-cell sg13g2_nand2_1 --to-cell sg13g2_nor2_1

equiv-damaged: $(call stage_results,part,$(EQUIV_STAGE))/$(EQUIV_STAGE).def
	$(call equiv_inputs,$(EQUIV_DIR)/icm_part-damaged,icm_part,$<,$(EQUIV_PART_LIBS),)
	cp -r $(part_WORK)/synth/stages $(EQUIV_DIR)/icm_part-damaged/in/stages
	python3 $(EQUIV_JOBS)/damage.py $(EQUIV_DIR)/icm_part-damaged/in/netlist.v $(EQUIV_DIR)/icm_part-damaged/in/netlist.v $(EQUIV_PART_DAMAGE)
	$(call equiv_run,$(EQUIV_DIR)/icm_part-damaged,icm_part $(EQUIV_STAGE) damaged,1)

# At the top a gate of the station's partition decode is changed. Its register drives a partition pin one
# edge later, so the difference is seen at a compared pin and only exit 1 passes. The second pair serves
# a synthesis that builds the decode from NOR gates.
EQUIV_TOP_DAMAGE ?= --scope u_station. --from-cell sg13g2_and3_1 --to-cell sg13g2_or3_1 \
  --from-cell sg13g2_nor2_1 --to-cell sg13g2_nand2_1

equiv-damaged-top: $(call stage_results,top,$(EQUIV_STAGE))/$(EQUIV_STAGE).def
	$(call equiv_inputs,$(EQUIV_DIR)/icm_top-damaged,icm_top,$<,$(EQUIV_TOP_LIBS),--blackbox icm_part)
	python3 $(EQUIV_JOBS)/damage.py $(EQUIV_DIR)/icm_top-damaged/in/netlist.v $(EQUIV_DIR)/icm_top-damaged/in/netlist.v $(EQUIV_TOP_DAMAGE)
	$(call equiv_run,$(EQUIV_DIR)/icm_top-damaged,icm_top $(EQUIV_STAGE) damaged,1)

# Surviving mutants of the draws, each a patch of a copy of the RTL. The mutant's synthesis is proved
# equal to the mutant's RTL, then compared with the unchanged RTL from the reset. Each entry names the
# exit that this second proof gave. EQUIV_MUTANTS are proved in the partition, EQUIV_TOP_MUTANTS at the
# top with the partitions as black boxes. The patch of mutant 11 is kept, but its proof has no answer yet.
EQUIV_MUTANTS ?= mutant15:0
EQUIV_TOP_MUTANTS ?=
EQUIV_MUTANT_WALL ?= 1800

# one mutant: $(call equiv_mutant,folder,patch,level,libraries,memories,black boxes)
define equiv_mutant
rm -rf $(1) && mkdir -p $(1)/rtl $(1)/in $(1)/synth $(1)/self/in
cp $(RTL_FILES) $(1)/rtl
patch -s -d $(1) -p1 < $(2)
$(call synthesize,$(3),$(1)/synth,$(CONSTRAINTS)/$(3)_flow.sdc,$(4),$(TECH_LEFS) $(foreach m,$(5),$(SRAM_DIR)/lef/$(m).lef),$(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))),$(6)) > $(1)/synth.log 2>&1
cp $(1)/synth/$(3).v $(1)/in/netlist.v
cp $(1)/synth/$(3).v $(1)/self/in/netlist.v
cp -r $(1)/synth/stages $(1)/in/stages
cp -r $(1)/synth/stages $(1)/self/in/stages
$(SYNTH_EXE) ref --top $(3) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(6)) --findings $(1)/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
$(SYNTH_EXE) ref --top $(3) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(6)) --findings $(1)/self/ref.findings -o $(1)/self/in/ref.v $(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))) > $(1)/self/ref.log 2>&1
sed -e "s|@LIBERTY@|$(call equiv_quoted,$(4))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" $(EQUIV_JOBS)/$(3)-mutant.yaml > $(1)/job.yaml
sed -e "s|@LIBERTY@|$(call equiv_quoted,$(4))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" $(EQUIV_JOBS)/$(3).yaml > $(1)/self/job.yaml
endef

equiv_mutant_targets = $(foreach m,$(EQUIV_MUTANTS),equiv-$(firstword $(subst :, ,$(m))))
equiv_top_mutant_targets = $(foreach m,$(EQUIV_TOP_MUTANTS),equiv-$(firstword $(subst :, ,$(m))))
equiv_mutant_exit = $(lastword $(subst :, ,$(filter $(1):%,$(EQUIV_MUTANTS) $(EQUIV_TOP_MUTANTS))))

.PHONY: equiv-mutants $(equiv_mutant_targets) $(equiv_top_mutant_targets)
equiv-mutants: $(equiv_mutant_targets) $(equiv_top_mutant_targets)

$(equiv_mutant_targets) $(equiv_top_mutant_targets): FLOW_THREADS = $(EQUIV_THREADS)
$(equiv_mutant_targets) $(equiv_top_mutant_targets): EQUIV_WALL = $(EQUIV_MUTANT_WALL)

$(equiv_mutant_targets): equiv-%: $(EQUIV_JOBS)/%.patch $(RTL_FILES)
	$(call equiv_mutant,$(EQUIV_DIR)/icm_part-$*,$<,icm_part,$(EQUIV_PART_LIBS),$(PART_MEMORIES),)
	$(call equiv_run,$(EQUIV_DIR)/icm_part-$*/self,icm_part $* against its own RTL,0)
	$(call equiv_run,$(EQUIV_DIR)/icm_part-$*,icm_part $*,$(call equiv_mutant_exit,$*))

# A mutant of the top is synthesized without the partition's timing view, so that it needs no partition
# layout. The partition stays a black box, whose pin timing only the layout flow needs.
$(equiv_top_mutant_targets): equiv-%: $(EQUIV_JOBS)/%.patch $(RTL_FILES)
	$(call equiv_mutant,$(EQUIV_DIR)/icm_top-$*,$<,icm_top,$(EQUIV_TOP_LIBS),$(TOP_MEMORIES),icm_part)
	$(call equiv_run,$(EQUIV_DIR)/icm_top-$*/self,icm_top $* against its own RTL,0)
	$(call equiv_run,$(EQUIV_DIR)/icm_top-$*,icm_top $*,$(call equiv_mutant_exit,$*))
