# qrd_top ECO stage on the routed database: the SRAM clock offsets brought to the offset schedule, then setup and hold
# brought to their targets by Vt swaps

# The stage writes 6_1_fill.odb of its own flow variant, and the flow's final report and GDS steps write 6_final.odb,
# .def, .v, .spef and .gds from it, which sign-off reads.
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/qrd_top/$(TOP_ECO_VARIANT)
# Sign-off, flat timing, the project scripts and the hand-off read the routed top after this stage.
TOP_FINAL_RESULTS = $(TOP_ECO_RESULTS)
TOP_ECO_WORK = $(TOP_WORK)/eco/$(TOP_ECO_VARIANT)
TOP_ECO_PASSES ?= 3
TOP_ECO_SWAP_PASSES ?= 3
# 0: Vt swaps on the routed wires alone; 1: pads, sizes and moves, with an incremental route after each pass
TOP_ECO_METAL ?= 0
# Sign-off's SPEF of each corner, if given, is measured ahead of the stage's own extraction.
TOP_ECO_SPEF_SS ?=
TOP_ECO_SPEF_FF ?=
TOP_ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7

TOP_ECO_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_LANE_FILES) \
  $(addprefix $(TOP_FLOW)/,eco.mk eco_offsets.tcl eco_measure.tcl eco_extract.tcl eco_swaps.tcl eco_timing.tcl) \
  $(addprefix $(TOP_ROOT)/constraints/,qrd_top_func.sdc qrd_top_shift.sdc)
TOP_ECO_ENV = ECO_BASE_ODB=$(TOP_RESULTS)/6_final.odb ECO_BASE_SDC=$(TOP_RESULTS)/6_1_fill.sdc \
  ECO_RESULTS=$(TOP_ECO_RESULTS) ECO_WORK=$(TOP_ECO_WORK) ECO_PASSES=$(TOP_ECO_PASSES) \
  ECO_SWAP_PASSES=$(TOP_ECO_SWAP_PASSES) ECO_METAL=$(TOP_ECO_METAL) \
  ECO_SPEF_SS=$(TOP_ECO_SPEF_SS) ECO_SPEF_FF=$(TOP_ECO_SPEF_FF) LANE_VIEWS=$(TOP_LANE_VIEWS) \
  PLATFORM_DIR=$(TOP_ECO_PLATFORM) RCX_RULES=$(TOP_ECO_PLATFORM)/rcx_patterns.rules \
  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7

.PHONY: top-eco

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_STAMPS)/eco.sha256: $(TOP_RESULTS)/6_final.gds top-force
	$(call top_stamp,$(TOP_ECO_INPUTS),passes $(TOP_ECO_PASSES) $(TOP_ECO_SWAP_PASSES) metal $(TOP_ECO_METAL) spef $(TOP_ECO_SPEF_SS) $(TOP_ECO_SPEF_FF))

# A pass that leaves the offsets outside the plan still writes its database and report. Only a detailed route
# that ends with violations, or a crash, stops the stage.
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/eco.sha256
	@mkdir -p $(TOP_ECO_WORK) $(TOP_ECO_RESULTS)
	$(TOP_ECO_ENV) openroad -threads 4 -no_splash -exit $(TOP_FLOW)/eco_offsets.tcl > $(TOP_ECO_WORK)/eco.log 2>&1 \
	  || { tail -20 $(TOP_ECO_WORK)/eco.log; exit 1; }
	cat $(TOP_ECO_RESULTS)/eco_offsets.txt
	$(TOP_ECO_ENV) openroad -threads 4 -no_splash -exit $(TOP_FLOW)/eco_swaps.tcl > $(TOP_ECO_WORK)/eco_swaps.log 2>&1 \
	  || { tail -20 $(TOP_ECO_WORK)/eco_swaps.log; exit 1; }
	cat $(TOP_ECO_RESULTS)/eco_swaps.txt

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_LAYOUT_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds
