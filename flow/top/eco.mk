# qrd_top ECO stage on the routed database: the SRAM clock offsets brought to the offset schedule, then setup and hold
# brought to their targets by Vt swaps, then the drivers of pins over the slew target resized, placed and routed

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
# Global route's parasitics give a pin the slew of its driver, without the wire's own, so a long net with a weak
# driver can pass every repair of the flow and still miss the kit's 320 ps at SS once extracted: in run top-r14h a
# BUFx3 with 245 um of wire gave two NOR2 inputs 364 ps at sign-off. The slew step finds such pins on the stage's own
# extraction, which gave the same 364 ps, and keeps this target (ps at SS), 10% under the kit's limit.
TOP_ECO_SLEW_TARGET ?= 290
TOP_ECO_SLEW_LIMIT = 320
TOP_ECO_SLEW_WORK = $(TOP_ECO_WORK)/slew

TOP_ECO_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_LANE_FILES) \
  $(addprefix $(TOP_FLOW)/,eco.mk eco_offsets.tcl eco_measure.tcl eco_extract.tcl eco_swaps.tcl eco_timing.tcl \
    fix_stage.tcl fix_patch.tcl) \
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
	$(call top_stamp,$(TOP_ECO_INPUTS),passes $(TOP_ECO_PASSES) $(TOP_ECO_SWAP_PASSES) metal $(TOP_ECO_METAL) \
	  spef $(TOP_ECO_SPEF_SS) $(TOP_ECO_SPEF_FF) slew $(TOP_ECO_SLEW_TARGET))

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
	$(MAKE) --no-print-directory top-eco-slew || { rm -f $@; exit 1; }

# slew step
# The resizes are a gate-level patch that the routing step of the ECO steps (fix_stage.tcl) places in free sites and
# routes, in a results folder of its own, whose database replaces the stage's only when the step passes.
TOP_ECO_SLEW_ENV = $(TOP_ECO_ENV) ECO_DB=$(TOP_ECO_RESULTS)/6_1_fill.odb ECO_SPEF=$(TOP_ECO_SLEW_WORK)/slew.spef
TOP_ECO_SLEW_STAGE_ENV = ECO_BASE_ODB=$(TOP_ECO_RESULTS)/6_1_fill.odb ECO_BASE_SDC=$(TOP_RESULTS)/6_1_fill.sdc \
  ECO_RESULTS=$(TOP_ECO_SLEW_WORK)/results ECO_WORK=$(TOP_ECO_SLEW_WORK) ECO_LOG=$(TOP_ECO_SLEW_WORK)/stage.log \
  ECO_REROUTE=$(TOP_ECO_SLEW_WORK)/reroute.txt ECO_PATCHES=$(TOP_ECO_SLEW_WORK)/patch.tcl \
  LANE_VIEWS=$(TOP_LANE_VIEWS) PLATFORM_DIR=$(TOP_ECO_PLATFORM) MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 \
  MAX_ROUTING_LAYER=M7

.PHONY: top-eco-slew

top-eco-slew:
	rm -rf $(TOP_ECO_SLEW_WORK)
	mkdir -p $(TOP_ECO_SLEW_WORK)/results
	$(TOP_ECO_SLEW_ENV) openroad -threads 4 -no_splash -exit $(TOP_FLOW)/eco_extract.tcl \
	  > $(TOP_ECO_SLEW_WORK)/extract.log 2>&1 || { tail -20 $(TOP_ECO_SLEW_WORK)/extract.log; exit 1; }
	$(TOP_ECO_SLEW_ENV) ECO_CORNER=SS ECO_MODE=func ECO_CHECK=slew ECO_TARGET=$(TOP_ECO_SLEW_TARGET) \
	  ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) ECO_TIMING=$(TOP_ECO_SLEW_WORK)/slew.tcl \
	  ECO_PATCH=$(TOP_ECO_SLEW_WORK)/patch.tcl ECO_REPORT=$(TOP_ECO_RESULTS)/eco_slew.txt openroad -threads 4 -no_splash -exit $(TOP_FLOW)/eco_timing.tcl \
	  > $(TOP_ECO_SLEW_WORK)/slew.log 2>&1 || { tail -20 $(TOP_ECO_SLEW_WORK)/slew.log; exit 1; }
	cat $(TOP_ECO_RESULTS)/eco_slew.txt
	if grep -q "^replace_cell" $(TOP_ECO_SLEW_WORK)/patch.tcl; then \
	  $(call fix_stage_sessions,$(TOP_ECO_SLEW_STAGE_ENV),$(TOP_ECO_SLEW_WORK)); \
	  cat $(TOP_ECO_SLEW_WORK)/results/fix_stage.txt; \
	  cp $(TOP_ECO_SLEW_WORK)/results/fix_stage.txt $(TOP_ECO_RESULTS)/eco_slew_route.txt; \
	  cp $(TOP_ECO_SLEW_WORK)/results/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_fill.odb; \
	fi
	! grep -q "^FAIL" $(TOP_ECO_RESULTS)/eco_slew.txt

# The routing step of the ECO steps, in sessions until one ends other than on a pin without access (exit 3), which
# names that pin's net for the next session to reroute too.
# $(1) its environment, $(2) its work folder
define fix_stage_sessions
rm -f $(2)/reroute.txt; \
for session in 1 2 3 4; do \
  status=0; \
  $(1) openroad -threads 4 -no_splash -exit $(TOP_FLOW)/fix_stage.tcl > $(2)/stage.log 2>&1 || status=$$?; \
  cp $(2)/stage.log $(2)/stage_$$session.log; \
  [ $$status -eq 3 ] || break; \
done; \
if [ $$status -ne 0 ]; then tail -20 $(2)/stage.log; exit 1; fi
endef

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_LAYOUT_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds
