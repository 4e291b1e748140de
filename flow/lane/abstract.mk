# qrd_lane views for the top, written from a lane database that the lane's own flow has placed

LANE_VIEWS_STAGE ?= 3_place
LANE_VIEWS_DB = $(LANE_RESULTS)/$(LANE_VIEWS_STAGE).odb
LANE_VIEWS_CORNERS = slow typical fast
LANE_VIEWS_FILES = $(LANE_RESULTS)/qrd_lane.lef $(foreach corner,$(LANE_VIEWS_CORNERS),$(LANE_RESULTS)/qrd_lane_$(corner).lib)
LANE_VIEWS_SDC = $(LANE_RESULTS)/qrd_lane_views.sdc
LANE_VIEWS_INPUTS = $(LANE_VIEWS_DB) $(LANE_ROOT)/constraints/qrd_lane_func.sdc \
  $(addprefix $(LANE_FLOW)/,abstract.tcl abstract.mk) $(LANE_ROOT)/flow/common/timing_model.tcl
LANE_VIEWS_LOGS = $(LANE_WORK)/logs/asap7/qrd_lane/$(LANE_VARIANT)
LANE_VIEWS_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LANE_VIEWS_DB=$(LANE_VIEWS_DB) \
  LANE_VIEWS_SOURCE_SDC=$(LANE_ROOT)/constraints/qrd_lane_func.sdc LANE_VIEWS_SDC=$(LANE_VIEWS_SDC) \
  openroad -no_splash -threads 4 -exit

.PHONY: lane-abstract

lane-abstract: $(LANE_STAMPS)/views.done

# The database is read as it stands and never rebuilt from here, so that the views follow whichever run the lane's
# owner has placed.
$(LANE_STAMPS)/views.sha256: lane-force
	@test -f $(LANE_VIEWS_DB) || { echo "$(LANE_VIEWS_DB) is missing: place the lane first"; exit 1; }
	$(call lane_stamp,$(LANE_VIEWS_INPUTS))

# Each corner is written in a session of its own, because with several loaded the fast model gets the slow
# clock-to-output.
$(LANE_STAMPS)/views.done: $(LANE_STAMPS)/views.sha256
	@mkdir -p $(LANE_VIEWS_LOGS)
	LANE_VIEWS_CORNER=lef LANE_VIEWS_OUT=$(LANE_RESULTS)/qrd_lane.lef $(LANE_VIEWS_OPENROAD) $(LANE_FLOW)/abstract.tcl \
	  > $(LANE_VIEWS_LOGS)/views_lef.log 2>&1 || { tail -20 $(LANE_VIEWS_LOGS)/views_lef.log; exit 1; }
	for corner in $(LANE_VIEWS_CORNERS); do \
	  LANE_VIEWS_CORNER=$$corner LANE_VIEWS_OUT=$(LANE_RESULTS)/qrd_lane_$$corner.lib $(LANE_VIEWS_OPENROAD) \
	    $(LANE_FLOW)/abstract.tcl > $(LANE_VIEWS_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_VIEWS_LOGS)/views_$$corner.log; exit 1; }; \
	done
	sha256sum $(LANE_VIEWS_FILES) > $@
