# Hand-off views of both levels for chip integration: make handoff
#   build/handoff/nlc_tile and build/handoff/nlc_top each hold the GDS, the LEF
#   abstract, SS, TT and FF Liberty, the netlist, the SPEF and the SDC.

HANDOFF_OUT := $(ROOT)/build/handoff
HANDOFF_TILE := $(ROOT)/build/nlc_tile/results/asap7/nlc_tile/eco
HANDOFF_TOP := $(ROOT)/build/nlc_top/results/asap7/nlc_top/base
TOP_VIEWS_OUT := $(ROOT)/build/nlc_top/views
TOP_VIEW_RUN = TILE_ODB=$(HANDOFF_TOP)/6_final.odb TILE_SDC=$(HANDOFF_TOP)/6_final.sdc \
  VIEWS_DIR=$(TOP_VIEWS_OUT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  VIEW_BLOCK_LIBS=$(ROOT)/build/nlc_tile/views/nlc_tile_CORNER.lib \
  openroad -no_init -exit -threads 4 $(ROOT)/flow/top/tile_views.tcl

.PHONY: handoff handoff-tile handoff-top top-views

# The top's own views, each corner in a session of its own
top-views:
	mkdir -p $(TOP_VIEWS_OUT)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(TOP_VIEW_RUN) > $(TOP_VIEWS_OUT)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS_OUT)/views_$$corner.log; exit 1; }; \
	done

handoff-tile:
	mkdir -p $(HANDOFF_OUT)/nlc_tile
	cp $(HANDOFF_TILE)/6_final.gds $(HANDOFF_TILE)/6_final.v $(HANDOFF_TILE)/6_final.spef $(HANDOFF_TILE)/6_final.sdc $(HANDOFF_OUT)/nlc_tile/
	cp $(ROOT)/build/nlc_tile/views/nlc_tile.lef $(ROOT)/build/nlc_tile/views/nlc_tile_ss.lib \
	  $(ROOT)/build/nlc_tile/views/nlc_tile_tt.lib $(ROOT)/build/nlc_tile/views/nlc_tile_ff.lib $(HANDOFF_OUT)/nlc_tile/
	cp $(ROOT)/flow/tile/slice_place.tcl $(HANDOFF_OUT)/nlc_tile/
	ls -l $(HANDOFF_OUT)/nlc_tile

handoff-top: top-views
	mkdir -p $(HANDOFF_OUT)/nlc_top
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/6_final.spef $(HANDOFF_TOP)/6_final.sdc $(HANDOFF_OUT)/nlc_top/
	cp $(TOP_VIEWS_OUT)/nlc_top.lef $(TOP_VIEWS_OUT)/nlc_top_ss.lib $(TOP_VIEWS_OUT)/nlc_top_tt.lib $(TOP_VIEWS_OUT)/nlc_top_ff.lib $(HANDOFF_OUT)/nlc_top/
	ls -l $(HANDOFF_OUT)/nlc_top

handoff: handoff-tile handoff-top
