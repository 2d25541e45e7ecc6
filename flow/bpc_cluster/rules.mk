# Cluster targets

ifeq ($(LEVEL),bpc_cluster)

TILE_VIEWS := $(TILE_VIEW_DIR)
TILE_LIB := $(wildcard $(TILE_VIEWS)/bpc_tile_slow.lib)
CLUSTER_SDC := $(wildcard constraints/cluster_*.sdc)

# Synthesize the tile as a box, timed by its own view once the tile is placed
export SYNTH_BLACKBOXES := bpc_tile
export SYNTH_EXTRA_LIBS := $(KIT_DIR)/lib/fakeram7_256x256.lib $(TILE_LIB)
$(BUILD_DIR)/stamps/synth.sha: $(CLUSTER_SDC) $(TILE_LIB)

# Every layout stage reads the tile's abstract, the bump map and the cluster's own constraints
CLUSTER_LAYOUT := $(CLUSTER_SDC) $(FLOW_DIR)/bumps.tcl $(TILE_VIEWS)/bpc_tile.lef $(wildcard $(TILE_VIEWS)/bpc_tile_*.lib)
$(foreach stage,floorplan place cts route final,$(eval $(BUILD_DIR)/stamps/$(stage).sha: $(CLUSTER_LAYOUT)))
$(BUILD_DIR)/stamps/place.sha $(BUILD_DIR)/stamps/cts.sha: $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/clock.tcl
$(BUILD_DIR)/stamps/floorplan.sha: upf/bpc_cluster.upf $(FLOW_DIR)/pdn.tcl

# Draw the macros in the picture, 0.4 um to a pixel
export PICTURE_LEFS := $(TILE_VIEWS)/bpc_tile.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export PICTURE_RESOLUTION ?= 0.4

endif

.PHONY: power-sources power-sources-run check-cluster-floorplan ir ir-run cluster-picture cluster-eco cluster-eco-run

# Feed points of the cluster's drop analysis, from the bump map and the built grid
power-sources: build/bpc_cluster/1_floorplan.odb
	$(MAKE) LEVEL=bpc_cluster power-sources-run

power-sources-run:
	$(call pnr_run,$(FLOW_DIR)/power_sources.tcl,$(LOG_DIR)/power_sources.log)
	@grep '^power sources' $(LOG_DIR)/power_sources.log

# Floorplan rules of the placed cluster
check-cluster-floorplan:
	$(MAKE) LEVEL=bpc_cluster build/bpc_cluster$(G)/2_place.odb
	CHECK_DEF=build/bpc_cluster$(G)/2_place.def $(call open_run,scripts/check_cluster_floorplan.tcl,build/bpc_cluster$(G)/logs/check_cluster_floorplan.log) \
	  || { grep -E 'FAIL|Error' build/bpc_cluster$(G)/logs/check_cluster_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL|check)' build/bpc_cluster$(G)/logs/check_cluster_floorplan.log

# Static drop of the cluster grid with the bump feed points (TILE_MW gives each tile's power)
ir: build/bpc_cluster/5_final.odb
	$(MAKE) LEVEL=bpc_cluster ir-run

ir-run:
	$(call pnr_run,$(FLOW_DIR)/ir.tcl,$(LOG_DIR)/ir.log)
	@grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)' $(LOG_DIR)/ir.log

# Pictures of the routed cluster for the documents, full size and small for the README
cluster-picture: build/bpc_cluster$(G)/5_final.odb
	PICTURE_FILE=doc/images/bpc_cluster$(G).png PICTURE_LEFS="$(TILE_VIEW_DIR)/bpc_tile.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef" \
	  PICTURE_RESOLUTION=0.4 BUILD_DIR=build/bpc_cluster$(G) LEVEL=bpc_cluster \
	  $(call open_run,flow/bpc_cluster/picture.tcl,build/bpc_cluster$(G)/logs/cluster_picture.log)
	convert doc/images/bpc_cluster$(G).png -resize 480x doc/images/bpc_cluster$(G)_small.png

# One repair round on the final database, written as 6_eco
cluster-eco: build/bpc_cluster/5_final.odb
	$(MAKE) LEVEL=bpc_cluster cluster-eco-run

cluster-eco-run:
	$(call pnr_run,$(FLOW_DIR)/eco.tcl,$(LOG_DIR)/6_eco.log)
	@grep -h '^bpc_cluster 6_' $(LOG_DIR)/6_eco.log

