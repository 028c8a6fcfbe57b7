# Make targets of nlc_top and of the tile views it reads, run from the repository root

FLOW_HOME ?= /opt/orfs/flow
TOP_THREADS ?= 4
TOP_BUILD := $(CURDIR)/build/nlc_top

TOP_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_BUILD) \
  NUM_CORES=$(TOP_THREADS) \
  $(if $(TILE_VIEWS),TILE_VIEWS=$(abspath $(TILE_VIEWS))) \
  $(if $(TOP_SDC),TOP_SDC=$(abspath $(TOP_SDC)))

.PHONY: top-views-present top-synth top-floorplan top-place top-cts top-grt top-route top-final top-report top-images top-images-routed top-clean

# The flow reads the tile only through its views.
TOP_VIEWS := $(if $(TILE_VIEWS),$(abspath $(TILE_VIEWS)),$(CURDIR)/build/nlc_tile/views)
top-views-present:
	@for view in nlc_tile.lef nlc_tile_ss.lib nlc_tile_ff.lib nlc_tile_clock_slow.rpt nlc_tile_clock_fast.rpt; do \
	  test -f $(TOP_VIEWS)/$$view || { echo "top: $(TOP_VIEWS)/$$view is missing, run make tile-views" >&2; exit 1; }; \
	done

top-synth: top-views-present
	$(TOP_ORFS) synth

top-floorplan: top-views-present
	$(TOP_ORFS) floorplan

top-place: top-views-present
	$(TOP_ORFS) place

top-cts: top-views-present
	$(TOP_ORFS) cts

top-grt: top-views-present
	$(TOP_ORFS) grt

top-route: top-views-present
	$(TOP_ORFS) route

top-final: top-views-present
	$(TOP_ORFS) finish

# Clock balance, slew, setup and hold repair on the routed top, in two
# passes. The first (variant eco_first) balances the clock and repairs on the
# route's extraction, then routes its changes. Its nets are routed again
# and longer than the repair saw, so the second pass (eco) repairs slew and
# hold once more on the first pass's own extraction, which the final report
# writes in a session of its own, and routes its few changes. The flow's
# final report and GDS merge then run on the second pass's database.
TOP_ECO_SOURCE ?= base
TOP_ECO_VARIANT ?= eco
TOP_ECO_FIRST ?= $(TOP_ECO_VARIANT)_first
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/nlc_top/$(TOP_ECO_VARIANT)
TOP_ECO_FIRST_RESULTS = $(TOP_BUILD)/results/asap7/nlc_top/$(TOP_ECO_FIRST)
.PHONY: top-eco top-eco-first top-eco-first-report top-eco-second top-eco-final
top-eco: top-views-present
	$(MAKE) --no-print-directory top-eco-first
	$(MAKE) --no-print-directory top-eco-first-report
	$(MAKE) --no-print-directory top-eco-second
	$(MAKE) --no-print-directory top-eco-final

# Each pass and each final report is a stage of its own for make signoff,
# which keeps a stage whose inputs are unchanged.
top-eco-first: top-views-present
	rm -f $(addprefix $(TOP_ECO_FIRST_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.spef)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_FIRST) ECO_SOURCE=../$(TOP_ECO_SOURCE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco
	test -f $(TOP_ECO_FIRST_RESULTS)/6_1_fill.odb

top-eco-first-report: top-views-present
	rm -f $(addprefix $(TOP_ECO_FIRST_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef)
	cp $(TOP_ECO_FIRST_RESULTS)/6_1_fill.sdc $(TOP_ECO_FIRST_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_FIRST) do-6_report
	test -f $(TOP_ECO_FIRST_RESULTS)/6_final.spef

top-eco-second: top-views-present
	rm -f $(addprefix $(TOP_ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.gds)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) ECO_SOURCE=../$(TOP_ECO_FIRST) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_pass.tcl RUN_LOG_NAME_STEM=6_eco_pass
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb

top-eco-final: top-views-present
	rm -f $(addprefix $(TOP_ECO_RESULTS)/,6_final.odb 6_final.sdc 6_final.gds)
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds
	test -f $(TOP_ECO_RESULTS)/6_final.gds

# One or more of the flow's own do- targets, which run a stage without
# reading any file's date (make signoff's stages): TOP_DO="do-floorplan"
.PHONY: top-do
top-do: top-views-present
	$(TOP_ORFS) $(TOP_DO)

# Sign-off's supply sources at the bumps, from the top's power grid
.PHONY: top-power-sources
top-power-sources:
	TOP_ODB=$(TOP_BUILD)/results/asap7/nlc_top/base/2_floorplan.odb SOURCES_TOML=$(CURDIR)/signoff/nlc_top_power.toml \
	  openroad -no_init -exit -threads 1 $(CURDIR)/flow/top/power_sources.tcl

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

top-images:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/images.tcl RUN_LOG_NAME_STEM=3_place_images \
	  OPENROAD_EXE="env QT_QPA_PLATFORM=offscreen $$(command -v openroad) -gui"

top-images-routed:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/images_routed.tcl RUN_LOG_NAME_STEM=6_images \
	  OPENROAD_EXE="env QT_QPA_PLATFORM=offscreen $$(command -v openroad) -gui"

top-clean:
	rm -rf $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports $(TOP_BUILD)/results

# Tile views
# Abstract and SS/TT/FF timing views of the routed tile, each corner in a
# session of its own. TILE_ODB can name another database of the tile.
TOP_TILE_BUILD := $(CURDIR)/build/nlc_tile
TILE_ODB ?= $(firstword $(wildcard $(TOP_TILE_BUILD)/results/asap7/nlc_tile/eco/6_final.odb))
TILE_VIEWS_OUT ?= $(TOP_TILE_BUILD)/views
TILE_SDC ?= $(basename $(TILE_ODB)).sdc
# A routed tile's views are written as the hand-off's are, with setup and
# hold checks counted again with the tile's derates: write_timing_model sets
# them aside, so its hold check at in_soft[12] read 85.2 ps at FF where the
# derated count reads 95.8 ps (T13's tile), and the top's repair left the
# paths into the tiles about 10 ps short of what flat timing finds. A
# placed tile (CI's early views) has no parasitics to count them on.
TILE_VIEW_HANDOFF = $(if $(wildcard $(abspath $(basename $(TILE_ODB))).spef),1,0)
TILE_VIEW_RUN = TILE_ODB=$(abspath $(TILE_ODB)) TILE_SDC=$(abspath $(TILE_SDC)) VIEW_HANDOFF=$(TILE_VIEW_HANDOFF) \
  VIEWS_DIR=$(abspath $(TILE_VIEWS_OUT)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -exit -threads $(TOP_THREADS) $(CURDIR)/flow/top/tile_views.tcl

.PHONY: tile-views
tile-views: $(TILE_VIEWS_OUT)/nlc_tile.lef $(TILE_VIEWS_OUT)/nlc_tile_ff.lib $(TILE_VIEWS_OUT)/nlc_tile_tt.lib \
  $(TILE_VIEWS_OUT)/nlc_tile_clock_slow.rpt $(TILE_VIEWS_OUT)/nlc_tile_clock_fast.rpt

# The tile's clock arrival at its flops by branch, SS and FF, on the routed
# tile's parasitics: the top's tree, its ECO stage and its clock report take
# the mean of it as the latency from a tile's clk pin to its flops.
$(TILE_VIEWS_OUT)/nlc_tile_clock_%.rpt: $(TILE_ODB) scripts/clock_session.tcl scripts/clock_report.tcl
	@test -n "$(TILE_ODB)" || { echo "tile-views: no routed tile database under $(TOP_TILE_BUILD)" >&2; exit 1; }
	mkdir -p $(TILE_VIEWS_OUT)
	CLOCK_REPORT_CORNER=$* PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_ODB=$(abspath $(TILE_ODB)) \
	  LEVEL_SDC=$(CURDIR)/constraints/nlc_tile.sdc LEVEL_SPEF=$(wildcard $(abspath $(basename $(TILE_ODB)).spef)) CLOCK_REPORT=$@ \
	  openroad -no_init -exit -threads $(TOP_THREADS) $(CURDIR)/scripts/clock_session.tcl > $(TILE_VIEWS_OUT)/clock_$*.log 2>&1 \
	  || { tail -20 $(TILE_VIEWS_OUT)/clock_$*.log; exit 1; }

$(TILE_VIEWS_OUT)/nlc_tile.lef $(TILE_VIEWS_OUT)/nlc_tile_ss.lib &: $(TILE_ODB) flow/top/tile_views.tcl
	@test -n "$(TILE_ODB)" || { echo "tile-views: no routed tile database under $(TOP_TILE_BUILD)" >&2; exit 1; }
	mkdir -p $(TILE_VIEWS_OUT)
	VIEW_CORNER=slow $(TILE_VIEW_RUN) > $(TILE_VIEWS_OUT)/views_slow.log 2>&1 || { tail -20 $(TILE_VIEWS_OUT)/views_slow.log; exit 1; }

$(TILE_VIEWS_OUT)/nlc_tile_ff.lib: $(TILE_ODB) flow/top/tile_views.tcl
	@test -n "$(TILE_ODB)" || { echo "tile-views: no routed tile database under $(TOP_TILE_BUILD)" >&2; exit 1; }
	mkdir -p $(TILE_VIEWS_OUT)
	VIEW_CORNER=fast $(TILE_VIEW_RUN) > $(TILE_VIEWS_OUT)/views_fast.log 2>&1 || { tail -20 $(TILE_VIEWS_OUT)/views_fast.log; exit 1; }

# Sign-off also times the typical corner, so the tile needs that view too.
$(TILE_VIEWS_OUT)/nlc_tile_tt.lib: $(TILE_ODB) flow/top/tile_views.tcl
	@test -n "$(TILE_ODB)" || { echo "tile-views: no routed tile database under $(TOP_TILE_BUILD)" >&2; exit 1; }
	mkdir -p $(TILE_VIEWS_OUT)
	VIEW_CORNER=typical $(TILE_VIEW_RUN) > $(TILE_VIEWS_OUT)/views_typical.log 2>&1 || { tail -20 $(TILE_VIEWS_OUT)/views_typical.log; exit 1; }
