# LANE TILE PICTURE
# runs/lane_tile.png is written by this target.
IMAGE_LANE ?= 0

.PHONY: image-tile
image-tile: $(RESULTS)/6_final.odb
	SRX_ROUTED_DB=$< SRX_IMAGE_LANE=$(IMAGE_LANE) SRX_IMAGE_WIDTH=800 SRX_IMAGE=runs/lane_tile.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads 2 -exit flow/image_tile.tcl
