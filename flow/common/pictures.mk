# Pictures of the routed levels for the README and the run records

UNIT_PICTURE = python3 scripts/unit_picture.py
PICTURE_DIR ?= build/pictures
TOP_PICTURE_DB ?= $(TOP_FINAL_RESULTS)/6_final.odb
TOP_PICTURE_NAME ?= top

.PHONY: top-pictures

# Nothing is built here, so a missing database fails the picture rather than starting the flow.
top-pictures:
	@mkdir -p $(PICTURE_DIR)
	$(UNIT_PICTURE) --picture units $(TOP_PICTURE_DB) $(PICTURE_DIR)/$(TOP_PICTURE_NAME).png
	$(UNIT_PICTURE) --picture clock $(TOP_PICTURE_DB) $(PICTURE_DIR)/$(TOP_PICTURE_NAME)-clock.png

# The lane's cells by unit, with its pins in the colour of the unit that they serve
LANE_PICTURE_DB ?= $(LANE_RESULTS)/6_final.odb
LANE_PICTURE_NAME ?= lane-units

.PHONY: lane-unit-picture

lane-unit-picture:
	@mkdir -p $(PICTURE_DIR)
	$(UNIT_PICTURE) --picture units $(LANE_PICTURE_DB) $(PICTURE_DIR)/$(LANE_PICTURE_NAME).png

# The lane's plain picture is the flow's own final placement view, scaled down with ImageMagick.
LANE_PICTURE_SOURCE = $(LANE_WORK)/reports/asap7/qrd_lane/$(LANE_VARIANT)/final_placement.webp.png

.PHONY: lane-picture

lane-picture:
	@mkdir -p $(PICTURE_DIR)
	convert $(LANE_PICTURE_SOURCE) -resize 300x -colors 64 $(PICTURE_DIR)/lane.png
