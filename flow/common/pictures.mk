# Pictures of the routed top for the README and the run records

TOP_PICTURE = python3 scripts/unit_picture.py
TOP_PICTURE_DB ?= $(TOP_FINAL_RESULTS)/6_final.odb
TOP_PICTURE_DIR ?= build/pictures
TOP_PICTURE_NAME ?= top

.PHONY: top-pictures

# Nothing is built here, so a missing database fails the picture rather than starting the flow.
top-pictures:
	@mkdir -p $(TOP_PICTURE_DIR)
	$(TOP_PICTURE) --picture units $(TOP_PICTURE_DB) $(TOP_PICTURE_DIR)/$(TOP_PICTURE_NAME).png
	$(TOP_PICTURE) --picture clock $(TOP_PICTURE_DB) $(TOP_PICTURE_DIR)/$(TOP_PICTURE_NAME)-clock.png

# The lane's picture is the flow's own final placement view, scaled down with ImageMagick for the run records.
LANE_PICTURE_SOURCE = $(LANE_WORK)/reports/asap7/qrd_lane/$(LANE_VARIANT)/final_placement.webp.png

.PHONY: lane-picture

lane-picture:
	@mkdir -p $(TOP_PICTURE_DIR)
	convert $(LANE_PICTURE_SOURCE) -resize 300x -colors 64 $(TOP_PICTURE_DIR)/lane.png
