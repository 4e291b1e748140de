# qrd_lane trial synthesis at four tones, with no layout
# The package is copied with TONES set to 4 and the lane's flow synthesizes the copy with its own settings. The
# tracker then has four units, as the four-tone derivative needs.

LANE_TRIAL_TONES = 4
LANE_TRIAL_WORK = $(LANE_WORK)/trial_tones$(LANE_TRIAL_TONES)
LANE_TRIAL_RTL = $(LANE_TRIAL_WORK)/rtl
LANE_TRIAL_RESULTS = $(LANE_TRIAL_WORK)/results/asap7/qrd_lane/base

.PHONY: lane-trial

lane-trial: $(LANE_TRIAL_RESULTS)/1_2_yosys.v

$(LANE_TRIAL_WORK)/rtl.sha256: lane-force
	@mkdir -p $(LANE_TRIAL_RTL)
	for module in $(LANE_MODULES); do cp $(LANE_ROOT)/rtl/$$module.sv $(LANE_TRIAL_RTL)/$$module.sv.new; done
	sed -i 's/parameter int TONES = [0-9]*;/parameter int TONES = $(LANE_TRIAL_TONES);/' $(LANE_TRIAL_RTL)/qrd_pkg.sv.new
	grep -q "parameter int TONES = $(LANE_TRIAL_TONES);" $(LANE_TRIAL_RTL)/qrd_pkg.sv.new
	for module in $(LANE_MODULES); do \
	  cmp -s $(LANE_TRIAL_RTL)/$$module.sv.new $(LANE_TRIAL_RTL)/$$module.sv \
	    || mv $(LANE_TRIAL_RTL)/$$module.sv.new $(LANE_TRIAL_RTL)/$$module.sv; \
	  rm -f $(LANE_TRIAL_RTL)/$$module.sv.new; \
	done
	$(call lane_stamp,$(LANE_SETTINGS) $(addprefix $(LANE_TRIAL_RTL)/,$(addsuffix .sv,$(LANE_MODULES))),$(LANE_STAMP_CELLS))

$(LANE_TRIAL_RESULTS)/1_2_yosys.v: $(LANE_TRIAL_WORK)/rtl.sha256
	$(LANE_ORFS) WORK_HOME=$(LANE_TRIAL_WORK) FLOW_VARIANT=base \
	  VERILOG_FILES='$(addprefix $(LANE_TRIAL_RTL)/,$(addsuffix .sv,$(LANE_MODULES)))' do-yosys-canonicalize do-yosys
