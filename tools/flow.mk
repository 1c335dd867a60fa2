# executables
export OPENROAD_EXE ?= $(shell command -v laypnr)
SYNTH_EXE ?= $(shell command -v gatesyn)
SIM_EXE ?= $(shell command -v poppy)
EQUIV_EXE ?= $(shell command -v eqcheck)
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# the layout tool on a script of the flow
layout = $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1)

# synthesis of a level: $(call synthesize,top,folder,sdc,libraries,lefs,files,black boxes)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_LIBS="$(4)" SYNTH_LEFS="$(5)" \
  SYNTH_FILES="$(6)" SYNTH_BLACKBOXES="$(7)" SYNTH_THREADS=$(FLOW_THREADS) SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
  $(SYNTH_EXE) --run-record $(2)/run.json $(TOOLS_DIR)/synth.tcl

# hooks of the routed stage
export ROUTED_EDIT_TCL = $(TOOLS_DIR)/routed_edit.tcl
export ROUTED_REPAIR_TCL = $(TOOLS_DIR)/routed_repair.tcl
