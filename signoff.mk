# Full rebuild and sign-off of both levels: `make signoff`, outside CI
#
# The tile's floorplan targets are checked on its placed database, because
# the slice regions are released before the clock tree; the routed tile's
# slice placement is held by check-slices.
#
# The tile is built to GDS, repaired by its ECO stage and its views are
# written; the top is then built on those views while the tile is signed
# off, repaired by its own ECO stage, and signed off itself. The project's own checks follow at each level,
# side by side with the sign-off runs (make -j4 over the steps below). A
# failing step does not stop the others; the summary at the end lists every
# verdict, and make fails when any of them is not a pass.

# Thread counts are pinned, since the router's result may follow them. The
# tile's rebuild on 12 threads (M1) gave the same database as R1 (6 threads)
# from the clock tree to the detailed route; its detailed placement alone
# differed, by one mirrored instance. The top is built while the tile is
# judged, and judged while its own scripts run. The top's detailed route is
# most of its build and runs after the tile's sign-off has ended. On 12
# threads the two-band top's detailed route (T11) peaked at 48.0 GB, all of
# the machine's memory, against 34.2 GB for T10 on 10, so the top gets 10.
TILE_FLOW_THREADS ?= 12
TILE_ECO_THREADS ?= 12
TOP_FLOW_THREADS ?= 10
TILE_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := $(ROOT)/build/signoff_logs
TILE_ECO_DB := $(ROOT)/build/nlc_tile/results/asap7/nlc_tile/eco/6_final.odb
TOP_FINAL_DB := $(ROOT)/build/nlc_top/results/asap7/nlc_top/eco/6_final.odb

# One step: its log, and a line in the summary. A sign-off run passes only
# on SIGNOFF PASS; OPEN and PARTIAL exit 0 but are listed as misses. A step
# never stops make, so the steps after it run and report for themselves.
signoff_step = { $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 && echo "PASS $(1)" || echo "FAIL $(1) (build/signoff_logs/$(1).log)"; } | tee -a $(SIGNOFF_LOGS)/summary.txt
signoff_verdict = { signoff run $(2) -j $(3) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  verdict="$$(tail -1 $(SIGNOFF_LOGS)/$(1).log)"; \
  case "$$verdict" in "SIGNOFF PASS"*) echo "PASS $(1): $$verdict";; *) echo "FAIL $(1): $$verdict";; esac; } | tee -a $(SIGNOFF_LOGS)/summary.txt
# SIGNOFF_ARGS adds options to both levels' sign-off runs: --record renews
# runs/signoff.csv from a deciding run (make signoff SIGNOFF_ARGS=--record)
SIGNOFF_ARGS ?=
# each step's own make runs its targets one at a time
STEP_MAKE = $(MAKE) -j1 --no-print-directory

SIGNOFF_STEPS := so-tile-flow so-tile-eco so-tile-views so-tile-signoff so-tile-checks so-tile-floorplan \
  so-tile-clock so-top-flow so-top-eco so-top-power so-top-signoff so-top-checks so-ir-split so-top-clock so-flat-timing

.PHONY: signoff signoff-steps clock-report $(SIGNOFF_STEPS)

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -j4 --no-print-directory signoff-steps
	@echo "make signoff:"
	@cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/summary.txt

signoff-steps: $(SIGNOFF_STEPS)

# Tile: built to GDS, repaired by its ECO stage, its views written
so-tile-flow:
	$(call signoff_step,tile_flow,$(STEP_MAKE) NUM_CORES=$(TILE_FLOW_THREADS) tile-floorplan tile-final)
so-tile-eco: so-tile-flow
	$(call signoff_step,tile_eco,$(STEP_MAKE) NUM_CORES=$(TILE_ECO_THREADS) tile-eco)
so-tile-views: so-tile-eco
	$(call signoff_step,tile_views,$(STEP_MAKE) TOP_THREADS=4 tile-views)

# Tile: judged while the top is built
so-tile-signoff: so-tile-views
	$(call signoff_verdict,tile_signoff,signoff/nlc_tile.toml,$(TILE_SIGNOFF_JOBS))
so-tile-checks: so-tile-views
	$(call signoff_step,tile_checks,$(STEP_MAKE) checks check-slices LEVEL=tile CHECK_TILE_DB=$(TILE_ECO_DB))
so-tile-floorplan: so-tile-flow
	$(call signoff_step,tile_floorplan,$(STEP_MAKE) check-floorplan LEVEL=tile CHECK_STAGE=3_place)
so-tile-clock: so-tile-signoff
	$(call signoff_step,tile_clock,$(STEP_MAKE) clock-report LEVEL=tile)

# Top: built on the tile's views, then judged; its power counts each tile
# with the tile's own sign-off run
so-top-flow: so-tile-views
	$(call signoff_step,top_flow,$(STEP_MAKE) TOP_THREADS=$(TOP_FLOW_THREADS) top-floorplan top-final)
so-top-eco: so-top-flow
	$(call signoff_step,top_eco,$(STEP_MAKE) TOP_THREADS=$(TOP_FLOW_THREADS) top-eco)
so-top-power: so-top-flow
	$(call signoff_step,top_power_sources,$(STEP_MAKE) top-power-sources)
so-top-signoff: so-top-eco so-top-power so-tile-signoff
	$(call signoff_verdict,top_signoff,signoff/nlc_top.toml,$(TOP_SIGNOFF_JOBS))
so-top-checks: so-top-eco
	$(call signoff_step,top_checks,$(STEP_MAKE) checks check-floorplan LEVEL=top CHECK_TOP_DB=$(TOP_FINAL_DB) CHECK_TILE_DB=$(TILE_ECO_DB))
so-ir-split: so-top-signoff so-tile-signoff
	$(call signoff_step,ir_split,$(STEP_MAKE) ir-split ir-split-bad)
so-top-clock: so-top-signoff
	$(call signoff_step,top_clock,$(STEP_MAKE) clock-report LEVEL=top)
so-flat-timing: so-top-signoff
	$(call signoff_step,flat_timing,$(STEP_MAKE) flat-timing FLAT_TILE_DB=$(TILE_ECO_DB) FLAT_TOP_DB=$(TOP_FINAL_DB))

# Clock insertion and skew by branch, at SS and FF, one corner a session,
# with sign-off's extracted parasitics where they exist
CLOCK_DB_tile = $(TILE_ECO_DB)
CLOCK_DB_top = $(TOP_FINAL_DB)
CLOCK_BLOCKS_tile =
CLOCK_BLOCKS_top = nlc_tile $(ROOT)/build/nlc_tile/views/nlc_tile_$(1).lib
# the tile's flops' mean latency, from the tile's clock report among its
# views, as the top's tree and ECO stage take it
CLOCK_MEANS_tile =
CLOCK_MEANS_top = nlc_tile $(ROOT)/build/nlc_tile/views/nlc_tile_clock_$(1).rpt
clock-report: check-level
	mkdir -p $(CHECKS_OUT)
	for corner in slow fast; do \
	  tag=$$([ $$corner = slow ] && echo ss || echo ff); spef=$(ROOT)/build/signoff/nlc_$(LEVEL)/parasitics/$$(echo $$tag | tr a-z A-Z).spef; \
	  CLOCK_REPORT_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_ODB=$(CLOCK_DB_$(LEVEL)) \
	  LEVEL_SDC=$(ROOT)/constraints/nlc_$(LEVEL).sdc LEVEL_SPEF=$$([ -f $$spef ] && echo $$spef) \
	  BLOCK_LIBS="$(call CLOCK_BLOCKS_$(LEVEL),$$tag)" BLOCK_MEANS="$(call CLOCK_MEANS_$(LEVEL),$$corner)" CLOCK_REPORT=$(CHECKS_OUT)/$(LEVEL)_clock_$$corner.rpt \
	  openroad -no_init -exit -threads 2 $(ROOT)/scripts/clock_session.tcl > $(CHECKS_OUT)/$(LEVEL)_clock_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS_OUT)/$(LEVEL)_clock_$$corner.log; exit 1; }; \
	  grep '^Clock report' $(CHECKS_OUT)/$(LEVEL)_clock_$$corner.log; \
	done
