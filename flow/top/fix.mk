# qrd_top ECO steps: a gate-level patch on the routed top after its SRAM offset stage

# A change is made by a gate-level patch in eco/ and run with
#   make top-fix equiv-fix equiv-fix-routed ECO_PATCH=eco/NAME.tcl
# which patches the synthesized netlist and the routed top into variant fix, runs the offset stage again on it, and
# proves both netlists equivalent to the flow's synthesis of rtl/. A gate-level patch alone must keep the function of
# rtl/ (timing margins, hold buffers). Without ECO_PATCH the steps are not part of the sign-off chain, and only the
# checks below that signoff-scripts runs are made.

# A change of function leaves rtl/ and tb/ as they are, since the routed base and every stamp before the ECO read
# them. Its RTL change comes as a patch too (ECO_RTL_PATCH=eco/NAME.patch, and ECO_TEST_PATCH for the bench), which is
# applied to a copy of rtl/ and tb/ in build/eco/src. The proofs then take the synthesis of that copy with the top's
# settings as their reference. A register that the RTL patch renames keeps its old name in the patched netlists and
# would be left without a partner, so the ECO pairs the two names in an eqy [match] fragment of its own
# (ECO_EQUIV_MATCH=eco/NAME.eqy), which the proofs append to eco/equiv.eqy.

# Such an ECO is signed off by a configuration of its own, signoff/qrd_top_eco.toml with designs/qrd_top_eco.json.
# It includes the locked signoff/qrd_top.limits.toml, reads the patched netlist and routed top of variant fix, and
# holds them to the base of variant eco in a [frozen] table (ports, pins, pin order, outline, placement, clock tree).
# Its design file names the copy's RTL and bench under build/eco/src, so its sign-off target makes eco-sources first,
# and a [[fault]] entry gives back the base's RTL, which the patched bench must catch.
ECO_PATCH ?=
ECO_RTL_PATCH ?=
ECO_TEST_PATCH ?=
ECO_EQUIV_MATCH ?=
# An ECO on an older release points this at that release's exported rtl/ and tb/.
ECO_SOURCE_ROOT ?= $(TOP_ROOT)
ECO_PATCHED_SOURCES ?= $(TOP_ROOT)/build/eco/src

TOP_FIX_VARIANT = fix
TOP_FIX_RESULTS = $(TOP_WORK)/results/asap7/qrd_top/$(TOP_FIX_VARIANT)
TOP_FIX_WORK = $(TOP_WORK)/eco/$(TOP_FIX_VARIANT)
TOP_FIX_ROUTE_VARIANT = fix_route
TOP_FIX_ROUTE_RESULTS = $(TOP_WORK)/results/asap7/qrd_top/$(TOP_FIX_ROUTE_VARIANT)
TOP_FIX_ROUTE_WORK = $(TOP_WORK)/eco/$(TOP_FIX_ROUTE_VARIANT)
TOP_COMPARE_WORK = $(TOP_WORK)/eco/compare
FIX_NETLIST_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: eco-sources top-fix-synth top-fix top-fix-netlist top-fix-bad equiv-fix equiv-fix-routed equiv-routed
.PHONY: equiv-bad eco-compare eco-compare-bad

# patched sources
# The copy is rewritten only where a file's content changes, so that its synthesis keeps its stamp.
FIX_SOURCE_PATCHES = $(abspath $(ECO_RTL_PATCH) $(ECO_TEST_PATCH))
TOP_FIX_SYNTH_VARIANT = fix_rtl
TOP_FIX_SYNTH_RESULTS = $(TOP_WORK)/results/asap7/qrd_top/$(TOP_FIX_SYNTH_VARIANT)

ifeq ($(strip $(FIX_SOURCE_PATCHES)),)
FIX_REFERENCE = $(TOP_RESULTS)/1_2_yosys.v
FIX_REFERENCE_NAME = the synthesis of rtl/

eco-sources top-fix-synth:
	@echo "name the RTL or bench patch, for example: make $@ ECO_RTL_PATCH=eco/NAME.patch"
	@exit 1
else
FIX_REFERENCE = $(TOP_FIX_SYNTH_RESULTS)/1_2_yosys.v
FIX_REFERENCE_NAME = the synthesis of the patched copy

eco-sources:
	mkdir -p $(ECO_PATCHED_SOURCES)
	copy=$$(mktemp -d $(ECO_PATCHED_SOURCES).XXXXXX); \
	cp -r $(ECO_SOURCE_ROOT)/rtl $(ECO_SOURCE_ROOT)/tb $$copy/; \
	for patch in $(FIX_SOURCE_PATCHES); do \
	  patch -d $$copy -p1 --forward --no-backup-if-mismatch -s < $$patch || { rm -rf $$copy; exit 1; }; \
	done; \
	rsync -rc --delete $$copy/ $(ECO_PATCHED_SOURCES)/; \
	rm -rf $$copy

# synthesis of the patched copy
# The shell lists the copy's files, since make may have read the folder before eco-sources wrote it.
FIX_SYNTH_INPUTS = $(TOP_SETTINGS) $(TOP_ROOT)/constraints/qrd_top_func.sdc $(ECO_PATCHED_SOURCES)/rtl/*.sv

$(TOP_STAMPS)/fix_synth.sha256: eco-sources top-force
	$(call top_stamp,$(FIX_SYNTH_INPUTS),$(TOP_STAMP_CELLS))

$(FIX_REFERENCE): $(TOP_STAMPS)/fix_synth.sha256
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_FIX_SYNTH_VARIANT) VERILOG_FILES="$$(echo $(ECO_PATCHED_SOURCES)/rtl/*.sv)" \
	  do-yosys-canonicalize do-yosys

top-fix-synth: $(FIX_REFERENCE)
endif

ifeq ($(strip $(ECO_PATCH)),)
top-fix top-fix-netlist equiv-fix equiv-fix-routed:
	@echo "name the gate-level patch, for example: make $@ ECO_PATCH=eco/NAME.tcl"
	@exit 1
else
FIX_PATCH = $(abspath $(ECO_PATCH))
FIX_EQUIV_MATCH = $(abspath $(ECO_EQUIV_MATCH))

# patched synthesized netlist
$(TOP_STAMPS)/fix_netlist.sha256: $(TOP_RESULTS)/1_2_yosys.v top-force
	$(call top_stamp,$< $(FIX_PATCH) $(addprefix $(TOP_FLOW)/,fix_patch.tcl fix_netlist.tcl))

$(TOP_FIX_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/fix_netlist.sha256
	@mkdir -p $(TOP_FIX_RESULTS) $(TOP_FIX_WORK)
	$(FIX_NETLIST_ENV) ECO_PATCH=$(FIX_PATCH) ECO_NETLIST_IN=$(TOP_RESULTS)/1_2_yosys.v ECO_NETLIST_OUT=$@.new \
	  sta -no_splash -exit $(TOP_FLOW)/fix_netlist.tcl > $(TOP_FIX_WORK)/netlist.log 2>&1 \
	  || { tail -5 $(TOP_FIX_WORK)/netlist.log; exit 1; }
	grep "^patch:" $(TOP_FIX_WORK)/netlist.log
	mv $@.new $@

top-fix-netlist: $(TOP_FIX_RESULTS)/1_2_yosys.v

# patch stage on the routed top
TOP_FIX_INPUTS = $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_LANE_FILES) $(FIX_PATCH) \
  $(addprefix $(TOP_FLOW)/,fix.mk fix_patch.tcl fix_stage.tcl)
TOP_FIX_ENV = ECO_BASE_ODB=$(TOP_ECO_RESULTS)/6_final.odb ECO_BASE_SDC=$(TOP_ECO_RESULTS)/6_final.sdc \
  ECO_RESULTS=$(TOP_FIX_ROUTE_RESULTS) ECO_WORK=$(TOP_FIX_ROUTE_WORK) ECO_LOG=$(TOP_FIX_ROUTE_WORK)/stage.log \
  ECO_REROUTE=$(TOP_FIX_ROUTE_WORK)/reroute.txt ECO_PATCHES='$(FIX_PATCH)' \
  LANE_VIEWS=$(TOP_LANE_VIEWS) PLATFORM_DIR=$(TOP_ECO_PLATFORM) \
  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7

$(TOP_STAMPS)/fix.sha256: $(TOP_ECO_RESULTS)/6_final.gds top-force
	$(call top_stamp,$(TOP_FIX_INPUTS))

# fix_stage_sessions (eco.mk) runs the step again while a session stops on a pin without access.
$(TOP_FIX_ROUTE_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/fix.sha256
	@mkdir -p $(TOP_FIX_ROUTE_WORK) $(TOP_FIX_ROUTE_RESULTS)
	$(call fix_stage_sessions,$(TOP_FIX_ENV),$(TOP_FIX_ROUTE_WORK))
	cat $(TOP_FIX_ROUTE_RESULTS)/fix_stage.txt

# SRAM offsets again
# The router moves clock wires beside the patched nets, so the offset stage's own script runs on the patched top,
# with Vt swaps only.
TOP_FIX_OFFSET_ENV = ECO_BASE_ODB=$(TOP_FIX_ROUTE_RESULTS)/6_1_fill.odb \
  ECO_BASE_SDC=$(TOP_FIX_ROUTE_RESULTS)/6_1_fill.sdc \
  ECO_RESULTS=$(TOP_FIX_RESULTS) ECO_WORK=$(TOP_FIX_WORK) ECO_PASSES=$(TOP_ECO_PASSES) ECO_METAL=0 \
  ECO_SPEF_SS= ECO_SPEF_FF= LANE_VIEWS=$(TOP_LANE_VIEWS) PLATFORM_DIR=$(TOP_ECO_PLATFORM) \
  RCX_RULES=$(TOP_ECO_PLATFORM)/rcx_patterns.rules MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7

$(TOP_FIX_RESULTS)/6_1_fill.odb: $(TOP_FIX_ROUTE_RESULTS)/6_1_fill.odb
	@mkdir -p $(TOP_FIX_WORK) $(TOP_FIX_RESULTS)
	$(TOP_FIX_OFFSET_ENV) openroad -threads 4 -no_splash -exit $(TOP_FLOW)/eco_offsets.tcl > $(TOP_FIX_WORK)/eco.log 2>&1 \
	  || { tail -20 $(TOP_FIX_WORK)/eco.log; exit 1; }
	cat $(TOP_FIX_RESULTS)/eco_offsets.txt

$(TOP_FIX_RESULTS)/6_final.gds: $(TOP_FIX_RESULTS)/6_1_fill.odb
	$(TOP_LAYOUT_ORFS) FLOW_VARIANT=$(TOP_FIX_VARIANT) do-6_report do-gds

$(addprefix $(TOP_FIX_RESULTS)/6_final.,odb def v spef): $(TOP_FIX_RESULTS)/6_final.gds

# The comparison lists every instance and wire that differs from the base, and the wires changed beyond the nets
# that the stage rerouted.
$(TOP_FIX_RESULTS)/fix_compare.txt: $(TOP_FIX_RESULTS)/6_final.gds
	python3 $(TOP_ROOT)/scripts/eco_compare.py $(TOP_ECO_RESULTS)/6_final.def $(TOP_FIX_RESULTS)/6_final.def \
	  --stage-report $(TOP_FIX_ROUTE_RESULTS)/fix_stage.txt > $@.new
	mv $@.new $@
	grep -v "^    " $@

top-fix: $(TOP_FIX_RESULTS)/fix_compare.txt $(TOP_FIX_RESULTS)/1_2_yosys.v

equiv-fix: $(TOP_FIX_RESULTS)/1_2_yosys.v $(FIX_REFERENCE)
	$(call equiv_run,fix_synth,$<,$(FIX_REFERENCE),$(FIX_EQUIV_MATCH))
	$(call equiv_passed,fix_synth)
	@echo "the patched synthesized netlist is equivalent to $(FIX_REFERENCE_NAME)"

equiv-fix-routed: $(TOP_FIX_RESULTS)/6_final.v $(FIX_REFERENCE)
	$(call equiv_run,fix_routed,$<,$(FIX_REFERENCE),$(FIX_EQUIV_MATCH))
	$(call equiv_passed,fix_routed)
	@echo "the patched routed netlist is equivalent to $(FIX_REFERENCE_NAME)"
endif

# The patch step must stop on a patch that names a pin the netlist lacks.
top-fix-bad: $(TOP_RESULTS)/1_2_yosys.v
	@mkdir -p $(TOP_FIX_WORK)
	if $(FIX_NETLIST_ENV) ECO_PATCH=$(TOP_ROOT)/tests/cases/eco_bad_patch.tcl ECO_NETLIST_IN=$< \
	  ECO_NETLIST_OUT=$(TOP_FIX_WORK)/bad.v sta -no_splash -exit $(TOP_FLOW)/fix_netlist.tcl \
	  > $(TOP_FIX_WORK)/bad.log 2>&1; then \
	  echo "the patch step accepted tests/cases/eco_bad_patch.tcl"; exit 1; \
	fi
	grep "patch: pin .* not found" $(TOP_FIX_WORK)/bad.log
	@echo "the patch step refused tests/cases/eco_bad_patch.tcl as expected"

# The ECO stage's slew step (eco.mk) must fail its report where a net that it cannot resize stays over the limit: on the final top, with
# target and limit at 200 ps, which the lanes' outputs exceed on their long nets.
.PHONY: eco-slew-bad

eco-slew-bad: $(TOP_ECO_RESULTS)/6_final.gds
	rm -rf $(TOP_ECO_SLEW_WORK)_bad
	mkdir -p $(TOP_ECO_SLEW_WORK)_bad
	$(TOP_ECO_ENV) ECO_DB=$(TOP_ECO_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO_SLEW_WORK)_bad/slew.spef \
	  openroad -threads 4 -no_splash -exit $(TOP_FLOW)/eco_extract.tcl > $(TOP_ECO_SLEW_WORK)_bad/extract.log 2>&1
	$(TOP_ECO_ENV) ECO_DB=$(TOP_ECO_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO_SLEW_WORK)_bad/slew.spef \
	  ECO_CORNER=SS ECO_MODE=func ECO_CHECK=slew ECO_TARGET=200 ECO_SLEW_LIMIT=200 \
	  ECO_TIMING=$(TOP_ECO_SLEW_WORK)_bad/slew.tcl ECO_PATCH=$(TOP_ECO_SLEW_WORK)_bad/patch.tcl \
	  ECO_REPORT=$(TOP_ECO_SLEW_WORK)_bad/eco_slew.txt openroad -threads 4 -no_splash -exit \
	  $(TOP_FLOW)/eco_timing.tcl > $(TOP_ECO_SLEW_WORK)_bad/slew.log 2>&1
	grep "^FAIL" $(TOP_ECO_SLEW_WORK)_bad/eco_slew.txt
	@echo "the slew step's report failed at a 200 ps limit as expected"

# equivalence proofs
# eqy runs with -k, so that every partition is tried and the log names all that are left unproved. Without it, make
# stops at the first partition whose run ends in an error, and the count of a failing proof depends on scheduling.
EQUIV_WORK = $(TOP_WORK)/equiv
EQUIV_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
EQUIV_MACROS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)
EQUIV_BOXES = $(TOP_ROOT)/eco/blackboxes.v $(LANE_RESULTS)/1_2_yosys.v
EQUIV_UNPROVED = -e "Could not prove equivalence of partition" -e "encountered an error"

# $(1) name, $(2) netlist under test, $(3) reference, $(4) the ECO's own [match] fragment, if any
define equiv_run
	@mkdir -p $(EQUIV_WORK)
	sed -e 's#@LIBERTY@#$(EQUIV_LIBERTY)#' -e 's#@MACROS@#$(EQUIV_MACROS)#' -e 's#@BLACKBOXES@#$(EQUIV_BOXES)#' \
	  -e 's#@GOLD@#$(3)#' -e 's#@GATE@#$(2)#' $(TOP_ROOT)/eco/equiv.eqy$(if $(4), $(4)) > $(EQUIV_WORK)/$(1).eqy
	cd $(EQUIV_WORK) && status=0 && { eqy -f -k -j 8 $(1).eqy > $(1).log 2>&1 || status=$$?; } && \
	  echo "eqy exit $$status" >> $(1).log
	grep -v -e "Cannot find entity" -e "boxed module" -e "unused gate inputs" $(EQUIV_WORK)/$(1).log | tail -4
	@echo "partitions proved: $$(grep -c "Proved equivalence of partition" $(EQUIV_WORK)/$(1).log || true)," \
	  "left unproved: $$(grep -c $(EQUIV_UNPROVED) $(EQUIV_WORK)/$(1).log || true)"
endef

# $(1) name
define equiv_passed
	grep -q "DONE (PASS, rc=0)" $(EQUIV_WORK)/$(1).log
	grep -q "^eqy exit 0$$" $(EQUIV_WORK)/$(1).log
	! grep -q $(EQUIV_UNPROVED) $(EQUIV_WORK)/$(1).log
endef

equiv-routed: $(TOP_FINAL_RESULTS)/6_final.v $(TOP_RESULTS)/1_2_yosys.v
	$(call equiv_run,routed,$<,$(TOP_RESULTS)/1_2_yosys.v)
	$(call equiv_passed,routed)
	@echo "the routed netlist of the final top is equivalent to the synthesis of rtl/"

# The same routed netlist with one gate changed must fail: the first NAND2 that carries a synthesis name (not a
# spare or a repair cell) becomes the NOR2 of the same drive.
EQUIV_CHANGED_GATE = ^ *NAND2x(1|1p5|2)_ASAP7_75t_(R|L|SL) _[0-9]+_ \(

equiv-bad: $(TOP_FINAL_RESULTS)/6_final.v $(TOP_RESULTS)/1_2_yosys.v
	@mkdir -p $(EQUIV_WORK)
	line=$$(grep -n -m1 -E '$(EQUIV_CHANGED_GATE)' $< | cut -d: -f1 || true); \
	[ -n "$$line" ] || { echo "no NAND2 gate of synthesis found in $<"; exit 1; }; \
	sed "$${line}s/NAND2/NOR2/" $< > $(EQUIV_WORK)/changed.v; \
	echo "changed, line $$line: $$(sed -n "$${line}p" $(EQUIV_WORK)/changed.v)"
	[ "$$(diff $< $(EQUIV_WORK)/changed.v | grep -c '^[<>]')" -eq 2 ]
	$(call equiv_run,changed,$(EQUIV_WORK)/changed.v,$(TOP_RESULTS)/1_2_yosys.v)
	if grep -q "DONE (PASS" $(EQUIV_WORK)/changed.log; then \
	  echo "eqy found the netlist with a changed gate equivalent"; exit 1; \
	fi
	grep $(EQUIV_UNPROVED) $(EQUIV_WORK)/changed.log | sed 's/.*partition //' | awk 'NR <= 20'
	@echo "eqy refused the netlist with a changed gate as expected"

# layout comparison
# The good run lists what the offset stage changed on the routed base. The bad case must be refused, since a DEF
# that has lost its NETS section would otherwise compare as a layout without wires.
eco-compare: $(TOP_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.def
	@mkdir -p $(TOP_COMPARE_WORK)
	python3 $(TOP_ROOT)/scripts/eco_compare.py $^ > $(TOP_COMPARE_WORK)/offsets.txt
	cat $(TOP_COMPARE_WORK)/offsets.txt

eco-compare-bad: $(TOP_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.def
	@mkdir -p $(TOP_COMPARE_WORK)
	sed '/^NETS /,/^END NETS/d' $(TOP_ECO_RESULTS)/6_final.def > $(TOP_COMPARE_WORK)/bad.def
	if python3 $(TOP_ROOT)/scripts/eco_compare.py $< $(TOP_COMPARE_WORK)/bad.def > $(TOP_COMPARE_WORK)/bad.txt; then \
	  echo "eco_compare.py accepted a DEF without its nets"; exit 1; \
	fi
	grep "^FAIL compare: .*no NETS section" $(TOP_COMPARE_WORK)/bad.txt
	@echo "eco_compare.py refused a DEF without its nets as expected"
