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

.PHONY: equiv equiv-part equiv-top equiv-damaged
equiv: equiv-part equiv-top

equiv-part: $(part_RESULTS)/$(EQUIV_STAGE).def
	$(call equiv_inputs,$(EQUIV_DIR)/icm_part,icm_part,$<,$(EQUIV_PART_LIBS),)
	cp -r $(part_WORK)/synth/stages $(EQUIV_DIR)/icm_part/in/stages
	$(call equiv_run,$(EQUIV_DIR)/icm_part,icm_part $(EQUIV_STAGE),0)

# partitions and SRAMs are compared at their pins
equiv-top: $(top_RESULTS)/$(EQUIV_STAGE).def
	$(call equiv_inputs,$(EQUIV_DIR)/icm_top,icm_top,$<,$(EQUIV_TOP_LIBS),--blackbox icm_part)
	$(call equiv_run,$(EQUIV_DIR)/icm_top,icm_top $(EQUIV_STAGE),0)

# an AND gate before a partition register becomes an OR, and only a found difference passes
equiv-damaged: $(part_RESULTS)/$(EQUIV_STAGE).def
	$(call equiv_inputs,$(EQUIV_DIR)/icm_part-damaged,icm_part,$<,$(EQUIV_PART_LIBS),)
	cp -r $(part_WORK)/synth/stages $(EQUIV_DIR)/icm_part-damaged/in/stages
	python3 $(EQUIV_JOBS)/damage.py $(EQUIV_DIR)/icm_part-damaged/in/netlist.v $(EQUIV_DIR)/icm_part-damaged/in/netlist.v
	$(call equiv_run,$(EQUIV_DIR)/icm_part-damaged,icm_part $(EQUIV_STAGE) damaged,1)
