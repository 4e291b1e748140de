# qrd_top ECO steps of release 1.3 (the readback slot fix on release 1.2's routed top), kept for the next change
# Release 1.3's RTL and bench changes are folded into rtl/ and tb/, so no source patch is applied here. The steps are
# still named for release 1.3's gate-level patch until they are made general.

FIX_ROOT = $(TOP_ROOT)/build/eco
FIX_SOURCES = $(FIX_ROOT)/src
FIX_RTL_PATCHES =
FIX_TEST_PATCHES =
FIX_GATE_PATCH = $(TOP_ROOT)/eco/readback_release.tcl
FIX_MARGIN_PATCH = $(TOP_ROOT)/eco/dec_ready_margin.tcl
TOP_FIX_VARIANT = fix
TOP_FIX_RESULTS = $(TOP_WORK)/results/asap7/qrd_top/$(TOP_FIX_VARIANT)
TOP_FIX_WORK = $(TOP_WORK)/eco/$(TOP_FIX_VARIANT)
# The router moves clock wires beside the patched nets, so the SRAM offset stage runs again on the patched top and
# writes the routed top of release 1.3 as a variant of its own.
TOP_R13_VARIANT = r13
TOP_R13_RESULTS = $(TOP_WORK)/results/asap7/qrd_top/$(TOP_R13_VARIANT)
TOP_R13_WORK = $(TOP_WORK)/eco/$(TOP_R13_VARIANT)

.PHONY: eco-sources top-synth-fixed top-fix-netlist top-fix top-fix-bad

# patched sources
# The copy is rewritten only where a file's content changes, so that the stages after it keep their stamps.
eco-sources:
	mkdir -p $(FIX_ROOT) $(FIX_SOURCES)
	copy=$$(mktemp -d $(FIX_ROOT)/src.XXXXXX) && \
	cp -r $(TOP_ROOT)/rtl $(TOP_ROOT)/tb $$copy/ && \
	for patch in $(FIX_RTL_PATCHES) $(FIX_TEST_PATCHES); do \
	  patch -d $$copy -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done && \
	rsync -rc --delete $$copy/ $(FIX_SOURCES)/ && rm -rf $$copy

# synthesis of the fixed RTL
# It is the reference of the patch's equivalence proof, made by the flow's own synthesis with the top's settings.
FIX_SYNTH_WORK = $(FIX_ROOT)/synth
FIX_SYNTH_RESULTS = $(FIX_SYNTH_WORK)/results/asap7/qrd_top/base
FIX_SYNTH_STAMP = $(FIX_ROOT)/stamps/synth.sha256

$(FIX_SYNTH_STAMP): eco-sources top-force
	$(call top_stamp,$(TOP_SETTINGS) $(TOP_ROOT)/constraints/qrd_top_func.sdc $(sort $(wildcard $(FIX_SOURCES)/rtl/*.sv)),$(TOP_STAMP_CELLS))

$(FIX_SYNTH_RESULTS)/1_2_yosys.v: $(FIX_SYNTH_STAMP)
	$(TOP_ORFS) WORK_HOME=$(FIX_SYNTH_WORK) VERILOG_FILES='$(sort $(wildcard $(FIX_SOURCES)/rtl/*.sv))' \
	  do-yosys-canonicalize do-yosys

top-synth-fixed: $(FIX_SYNTH_RESULTS)/1_2_yosys.v

# synthesized netlist of release 1.3
FIX_NETLIST_ENV = ECO_PATCH=$(FIX_GATE_PATCH) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

$(TOP_STAMPS)/fix_netlist.sha256: $(TOP_RESULTS)/1_2_yosys.v top-force
	$(call top_stamp,$< $(FIX_GATE_PATCH) $(addprefix $(TOP_FLOW)/,fix_patch.tcl fix_netlist.tcl))

$(TOP_FIX_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/fix_netlist.sha256
	@mkdir -p $(TOP_FIX_RESULTS) $(TOP_FIX_WORK)
	$(FIX_NETLIST_ENV) ECO_NETLIST_IN=$(TOP_RESULTS)/1_2_yosys.v ECO_NETLIST_OUT=$@.new \
	  sta -no_splash -exit $(TOP_FLOW)/fix_netlist.tcl > $(TOP_FIX_WORK)/netlist.log 2>&1 \
	  || { tail -5 $(TOP_FIX_WORK)/netlist.log; exit 1; }
	grep "^patch:" $(TOP_FIX_WORK)/netlist.log
	mv $@.new $@

top-fix-netlist: $(TOP_FIX_RESULTS)/1_2_yosys.v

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

# ECO stage on the routed top
# It starts from the database that the SRAM offset stage wrote, so make rebuilds that base from the frozen sources.
TOP_FIX_PATCHES = $(FIX_GATE_PATCH) $(wildcard $(FIX_MARGIN_PATCH))
TOP_FIX_INPUTS = $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_LANE_FILES) $(TOP_FIX_PATCHES) \
  $(addprefix $(TOP_FLOW)/,fix.mk fix_patch.tcl fix_stage.tcl)
TOP_FIX_ENV = ECO_BASE_ODB=$(TOP_ECO_RESULTS)/6_final.odb ECO_BASE_SDC=$(TOP_ECO_RESULTS)/6_final.sdc \
  ECO_RESULTS=$(TOP_FIX_RESULTS) ECO_WORK=$(TOP_FIX_WORK) ECO_LOG=$(TOP_FIX_WORK)/stage.log ECO_REROUTE=$(TOP_FIX_WORK)/reroute.txt ECO_PATCHES='$(TOP_FIX_PATCHES)' \
  LANE_VIEWS=$(TOP_LANE_VIEWS) PLATFORM_DIR=$(TOP_ECO_PLATFORM) \
  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7

$(TOP_STAMPS)/fix.sha256: $(TOP_ECO_RESULTS)/6_final.gds top-force
	$(call top_stamp,$(TOP_FIX_INPUTS))

# A session that stops on a pin without access (exit 3) names that pin's net, and the next one reroutes it too.
$(TOP_FIX_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/fix.sha256
	@mkdir -p $(TOP_FIX_WORK) $(TOP_FIX_RESULTS)
	rm -f $(TOP_FIX_WORK)/reroute.txt
	for session in 1 2 3 4; do \
	  status=0; \
	  $(TOP_FIX_ENV) openroad -threads 4 -no_splash -exit $(TOP_FLOW)/fix_stage.tcl > $(TOP_FIX_WORK)/stage.log 2>&1 \
	    || status=$$?; \
	  cp $(TOP_FIX_WORK)/stage.log $(TOP_FIX_WORK)/stage_$$session.log; \
	  [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -20 $(TOP_FIX_WORK)/stage.log; exit 1; fi
	cat $(TOP_FIX_RESULTS)/fix_stage.txt

# SRAM offsets again, with the offset stage's own script and settings
TOP_R13_ENV = ECO_BASE_ODB=$(TOP_FIX_RESULTS)/6_1_fill.odb ECO_BASE_SDC=$(TOP_FIX_RESULTS)/6_1_fill.sdc \
  ECO_RESULTS=$(TOP_R13_RESULTS) ECO_WORK=$(TOP_R13_WORK) ECO_PASSES=$(TOP_ECO_PASSES) ECO_METAL=0 \
  ECO_SPEF_SS= ECO_SPEF_FF= LANE_VIEWS=$(TOP_LANE_VIEWS) PLATFORM_DIR=$(TOP_ECO_PLATFORM) \
  RCX_RULES=$(TOP_ECO_PLATFORM)/rcx_patterns.rules MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7

$(TOP_R13_RESULTS)/6_1_fill.odb: $(TOP_FIX_RESULTS)/6_1_fill.odb
	@mkdir -p $(TOP_R13_WORK) $(TOP_R13_RESULTS)
	$(TOP_R13_ENV) openroad -threads 4 -no_splash -exit $(TOP_FLOW)/eco_offsets.tcl > $(TOP_R13_WORK)/eco.log 2>&1 \
	  || { tail -20 $(TOP_R13_WORK)/eco.log; exit 1; }
	cat $(TOP_R13_RESULTS)/eco_offsets.txt

$(TOP_R13_RESULTS)/6_final.gds: $(TOP_R13_RESULTS)/6_1_fill.odb
	$(TOP_LAYOUT_ORFS) FLOW_VARIANT=$(TOP_R13_VARIANT) do-6_report do-gds

$(addprefix $(TOP_R13_RESULTS)/6_final.,odb def v spef): $(TOP_R13_RESULTS)/6_final.gds

# The comparison lists every instance and wire that differs between the base and the ECO'd layout.
$(TOP_R13_RESULTS)/fix_compare.txt: $(TOP_R13_RESULTS)/6_final.gds
	python3 $(TOP_ROOT)/scripts/eco_compare.py $(TOP_ECO_RESULTS)/6_final.def $(TOP_R13_RESULTS)/6_final.def \
	  --stage-report $(TOP_FIX_RESULTS)/fix_stage.txt > $@.new
	mv $@.new $@
	grep -v "^    " $@

top-fix: $(TOP_R13_RESULTS)/fix_compare.txt $(TOP_FIX_RESULTS)/1_2_yosys.v

# equivalence of the patched netlists with the fixed RTL
# eqy compares each netlist with the synthesis of the fixed RTL. The bad case is release 1.2's own netlist, which must
# fail, and any partition left unproved fails the check.
FIX_EQUIV = $(FIX_ROOT)/equiv
FIX_EQUIV_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
FIX_EQUIV_MACROS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)
FIX_EQUIV_BOXES = $(TOP_ROOT)/eco/blackboxes.v $(LANE_RESULTS)/1_2_yosys.v

# $(1) name, $(2) netlist under test
define fix_equiv
	@mkdir -p $(FIX_EQUIV)
	sed -e 's#@LIBERTY@#$(FIX_EQUIV_LIBERTY)#' -e 's#@MACROS@#$(FIX_EQUIV_MACROS)#' -e 's#@BLACKBOXES@#$(FIX_EQUIV_BOXES)#' \
	  -e 's#@GOLD@#$(FIX_SYNTH_RESULTS)/1_2_yosys.v#' -e 's#@GATE@#$(2)#' $(TOP_ROOT)/eco/readback_release.eqy \
	  > $(FIX_EQUIV)/$(1).eqy
	cd $(FIX_EQUIV) && status=0 && { eqy -f -j 8 $(1).eqy > $(1).log 2>&1 || status=$$?; } && \
	  echo "eqy exit $$status" >> $(1).log
	grep -v -e "Cannot find entity" -e "boxed module" -e "unused gate inputs" $(FIX_EQUIV)/$(1).log | tail -4
endef

.PHONY: equiv-fix equiv-fix-routed equiv-fix-bad

equiv-fix: $(TOP_FIX_RESULTS)/1_2_yosys.v $(FIX_SYNTH_RESULTS)/1_2_yosys.v
	$(call fix_equiv,synth,$<)
	grep -q "DONE (PASS, rc=0)" $(FIX_EQUIV)/synth.log && grep -q "^eqy exit 0$$" $(FIX_EQUIV)/synth.log
	@echo "the patched synthesized netlist is equivalent to the fixed RTL"

equiv-fix-routed: $(TOP_R13_RESULTS)/6_final.gds $(FIX_SYNTH_RESULTS)/1_2_yosys.v
	$(call fix_equiv,routed,$(TOP_R13_RESULTS)/6_final.v)
	grep -q "DONE (PASS, rc=0)" $(FIX_EQUIV)/routed.log && grep -q "^eqy exit 0$$" $(FIX_EQUIV)/routed.log
	@echo "the routed netlist of release 1.3 is equivalent to the fixed RTL"

equiv-fix-bad: $(TOP_RESULTS)/1_2_yosys.v $(FIX_SYNTH_RESULTS)/1_2_yosys.v
	$(call fix_equiv,released,$<)
	if grep -q "DONE (PASS" $(FIX_EQUIV)/released.log; then \
	  echo "eqy found release 1.2's netlist equivalent to the fixed RTL"; exit 1; \
	fi
	grep -c "Could not prove equivalence of partition .*: partitions not equivalent" $(FIX_EQUIV)/released.log
	@echo "eqy refused release 1.2's netlist as expected"

# The comparison must refuse a DEF that has lost its NETS section.
.PHONY: eco-compare-bad

eco-compare-bad: $(TOP_R13_RESULTS)/fix_compare.txt
	sed '/^NETS /,/^END NETS/d' $(TOP_R13_RESULTS)/6_final.def > $(TOP_FIX_WORK)/bad.def
	if python3 $(TOP_ROOT)/scripts/eco_compare.py $(TOP_ECO_RESULTS)/6_final.def $(TOP_FIX_WORK)/bad.def \
	  > $(TOP_FIX_WORK)/compare_bad.txt; then \
	  echo "eco_compare.py accepted a DEF without its nets"; exit 1; \
	fi
	grep "^FAIL compare: .*no NETS section" $(TOP_FIX_WORK)/compare_bad.txt
	@echo "eco_compare.py refused a DEF without its nets as expected"
