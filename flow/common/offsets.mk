# Generated tables of the documents: built SRAM offsets and clock insertion from flat clock sessions on a routed top,
# and the top's outline and pins from its DEF. Include after flat_timing.mk, whose inputs and sta command it uses.

TABLE_RUN ?= $(error TABLE_RUN must name the run that built the top, for example TABLE_RUN=top-route5)
TABLE_WORK ?= $(FLAT_WORK)/tables
TABLE_SCHEDULE ?= $(FLAT_ROOT)/doc/offset_schedule.rst
TABLE_INTEGRATION ?= $(FLAT_ROOT)/doc/integration.rst
TABLE_DEF ?= $(TOP_FINAL_RESULTS)/6_final.def

# The commit is that of the checkout. Local changes to what the sessions read are named with it.
TABLE_MEASURED = scripts/clock_targets.tcl scripts/flat_design.tcl constraints/qrd_top_func.sdc
TABLE_COMMIT ?= $(shell cd $(FLAT_ROOT) && git rev-parse --short HEAD)$(shell cd $(FLAT_ROOT) && \
  git diff --quiet HEAD -- $(TABLE_MEASURED) || echo " with local changes to its clock scripts or constraints")

TABLE_CORNERS = SS FF
TABLE_REPORTS = $(foreach corner,$(TABLE_CORNERS),$(TABLE_WORK)/clocks_$(corner)/clock_targets.txt)
OFFSET_TABLE = python3 $(FLAT_ROOT)/scripts/offset_table.py \
  $(foreach corner,$(TABLE_CORNERS),--report $(corner)=$(TABLE_WORK)/clocks_$(corner))
OUTLINE_TABLE = python3 $(FLAT_ROOT)/scripts/outline_table.py

.PHONY: offset-table offset-table-bad outline-table

offset-table: $(TABLE_REPORTS)
	$(OFFSET_TABLE) --run '$(TABLE_RUN)' --commit '$(TABLE_COMMIT)' --schedule $(TABLE_SCHEDULE) \
	  --integration $(TABLE_INTEGRATION)

# A missed clock target still leaves a whole report, and the table needs the misses too. A session that stopped
# before its verdict line leaves no report behind.
$(TABLE_REPORTS): $(TABLE_WORK)/clocks_%/clock_targets.txt: $(FLAT_SOURCES)
	@mkdir -p $(@D)
	rm -f $@
	$(FLAT_INPUTS) FLAT_CORNER=$* FLAT_REPORTS=$(@D) $(FLAT_STA) $(FLAT_ROOT)/scripts/clock_targets.tcl \
	  > $(@D)/session.log 2>&1 || true
	tail -1 $(@D)/session.log | grep -Eq '^clock targets: (all met|[0-9]+ missed)$$' \
	  || { tail -5 $(@D)/session.log; rm -f $@; exit 1; }

outline-table:
	$(OUTLINE_TABLE) --def $(TABLE_DEF) --run '$(TABLE_RUN)' --integration $(TABLE_INTEGRATION)

# bad inputs
# The SS report loses the line of one kernel macro, and then keeps it but was judged against a plan of 90 ps. Each
# must stop the generator with its own message and leave both documents as they were.
TABLE_BAD = $(TABLE_WORK)/bad
TABLE_BAD_RUN = python3 $(FLAT_ROOT)/scripts/offset_table.py --report FF=$(TABLE_WORK)/clocks_FF --run bad \
  --commit bad --schedule $(TABLE_BAD)/offset_schedule.rst --integration $(TABLE_BAD)/integration.rst

offset-table-bad: $(TABLE_REPORTS)
	rm -rf $(TABLE_BAD)
	mkdir -p $(TABLE_BAD)
	cp $(TABLE_SCHEDULE) $(TABLE_INTEGRATION) $(TABLE_BAD)/
	cp -r $(TABLE_WORK)/clocks_SS $(TABLE_BAD)/missing_line
	sed -i '/offset u_kernel_ram3.u_ram\/clk /d' $(TABLE_BAD)/missing_line/clock_targets.txt
	! cmp -s $(TABLE_WORK)/clocks_SS/clock_targets.txt $(TABLE_BAD)/missing_line/clock_targets.txt
	if $(TABLE_BAD_RUN) --report SS=$(TABLE_BAD)/missing_line > $(TABLE_BAD)/missing_line.log 2>&1; then \
	  echo "offset_table.py wrote a table without the offset of u_kernel_ram3"; exit 1; \
	fi
	grep -q "SS: the report lacks the offset of u_kernel_ram3.u_ram/clk" $(TABLE_BAD)/missing_line.log
	cp -r $(TABLE_WORK)/clocks_SS $(TABLE_BAD)/other_plan
	sed -i 's/^scheduled offsets, planned 100 ps early at SS,/scheduled offsets, planned 90 ps early at SS,/' \
	  $(TABLE_BAD)/other_plan/clock_targets.txt
	! cmp -s $(TABLE_WORK)/clocks_SS/clock_targets.txt $(TABLE_BAD)/other_plan/clock_targets.txt
	if $(TABLE_BAD_RUN) --report SS=$(TABLE_BAD)/other_plan > $(TABLE_BAD)/other_plan.log 2>&1; then \
	  echo "offset_table.py wrote a table from a report judged against another plan"; exit 1; \
	fi
	grep -q "SS: the report judged the offsets against a plan of 90 ps, the schedule gives 100 ps" \
	  $(TABLE_BAD)/other_plan.log
	cmp -s $(TABLE_SCHEDULE) $(TABLE_BAD)/offset_schedule.rst
	cmp -s $(TABLE_INTEGRATION) $(TABLE_BAD)/integration.rst
	cat $(TABLE_BAD)/missing_line.log $(TABLE_BAD)/other_plan.log
	@echo "offset_table.py rejected the report without one SRAM line and the report with another plan as expected"
