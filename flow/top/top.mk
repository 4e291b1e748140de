# qrd_top flow stages

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(TOP_ROOT)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/qrd_top/base
TOP_STAMPS = $(TOP_WORK)/stamps

# DONT_USE_CELLS goes on the command line, because the platform sets its own. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=4 DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_SYNTH_INPUTS = $(TOP_FLOW)/config.mk $(TOP_FLOW)/top.mk $(TOP_ROOT)/constraints/qrd_top_func.sdc \
  $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))

.PHONY: top-synth top-floorplan top-place top-final top-force

top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

# Synthesis reruns only when the sums of its inputs change, since a fresh checkout dates every file anew.
$(TOP_STAMPS)/synth.sha256: top-force
	@mkdir -p $(dir $@)
	@sha256sum $(TOP_SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The netlist alone is enough for the early checks. Its database needs the lane's abstract.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sha256
	$(TOP_ORFS) do-yosys-canonicalize do-yosys

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) do-1_synth

TOP_FLOORPLAN_SCRIPTS = $(addprefix $(TOP_FLOW)/,die_area.tcl pins.tcl macros.tcl clock_muxes.tcl pdn.tcl)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_SCRIPTS)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts do-grt do-route do-finish

top-final: $(TOP_RESULTS)/6_final.gds
