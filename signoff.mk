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
# A step that builds judges nothing, so its line says BUILT; a check's line
# names what it judged.
signoff_step = { $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 && echo "PASS $(1): $(3)" || echo "FAIL $(1) (build/signoff_logs/$(1).log)"; } | tee -a $(SIGNOFF_LOGS)/summary.txt
signoff_build = { $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 && echo "BUILT $(1)" || echo "FAIL $(1) (build/signoff_logs/$(1).log)"; } | tee -a $(SIGNOFF_LOGS)/summary.txt
signoff_verdict = { signoff run $(2) -j $(3) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  verdict="$$(tail -1 $(SIGNOFF_LOGS)/$(1).log)"; \
  case "$$verdict" in "SIGNOFF PASS"*) echo "PASS $(1): $$verdict";; *) echo "FAIL $(1): $$verdict";; esac; } | tee -a $(SIGNOFF_LOGS)/summary.txt
comma := ,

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
	$(call signoff_build,tile_flow,$(STEP_MAKE) NUM_CORES=$(TILE_FLOW_THREADS) tile-floorplan tile-final)
so-tile-eco: so-tile-flow
	$(call signoff_build,tile_eco,$(STEP_MAKE) NUM_CORES=$(TILE_ECO_THREADS) tile-eco)
so-tile-views: so-tile-eco
	$(call signoff_build,tile_views,$(STEP_MAKE) TOP_THREADS=4 tile-views)

# Tile: judged while the top is built
so-tile-signoff: so-tile-views
	$(call signoff_verdict,tile_signoff,signoff/nlc_tile.toml,$(TILE_SIGNOFF_JOBS))
so-tile-checks: so-tile-views
	$(call signoff_step,tile_checks,$(STEP_MAKE) checks check-slices LEVEL=tile CHECK_TILE_DB=$(TILE_ECO_DB),scan shift through both chains$(comma) reset$(comma) SLVT share$(comma) slice placement)
so-tile-floorplan: so-tile-flow
	$(call signoff_step,tile_floorplan,$(STEP_MAKE) check-floorplan LEVEL=tile CHECK_STAGE=3_place,floorplan and scan targets on the placed tile)
# The tile's clock report holds figures only, so its line reports and never
# passes. It still fails when the report can't be written.
so-tile-clock: so-tile-signoff
	{ $(STEP_MAKE) clock-report LEVEL=tile > $(SIGNOFF_LOGS)/tile_clock.log 2>&1 \
	  && echo "REPORT tile_clock: insertion and skew by branch at SS and FF, judged nothing" \
	  || echo "FAIL tile_clock (build/signoff_logs/tile_clock.log)"; } | tee -a $(SIGNOFF_LOGS)/summary.txt

# Top: built on the tile's views, then judged; its power counts each tile
# with the tile's own sign-off run
so-top-flow: so-tile-views
	$(call signoff_build,top_flow,$(STEP_MAKE) TOP_THREADS=$(TOP_FLOW_THREADS) top-floorplan top-final)
so-top-eco: so-top-flow
	$(call signoff_build,top_eco,$(STEP_MAKE) TOP_THREADS=$(TOP_FLOW_THREADS) top-eco)
so-top-power: so-top-flow
	$(call signoff_build,top_power_sources,$(STEP_MAKE) top-power-sources)
so-top-signoff: so-top-eco so-top-power so-tile-signoff
	$(call signoff_verdict,top_signoff,signoff/nlc_top.toml,$(TOP_SIGNOFF_JOBS))
so-top-checks: so-top-eco
	$(call signoff_step,top_checks,$(STEP_MAKE) checks check-floorplan check-clock-gaps-bad LEVEL=top CHECK_TOP_DB=$(TOP_FINAL_DB) CHECK_TILE_DB=$(TILE_ECO_DB),scan shift through the 32 chains$(comma) reset$(comma) SLVT share$(comma) floorplan$(comma) pins and clock wires in the gaps)
so-ir-split: so-top-signoff so-tile-signoff
	$(call signoff_step,ir_split,$(STEP_MAKE) ir-split ir-split-bad,IR drop of tile and top within the split)
so-top-clock: so-top-signoff
	{ $(STEP_MAKE) clock-report clock-report-bad LEVEL=top > $(SIGNOFF_LOGS)/top_clock.log 2>&1 \
	  && echo "PASS top_clock: tiles vs registers, tile spread, port registers at SS and FF" \
	  || echo "FAIL top_clock (build/signoff_logs/top_clock.log)"; } | tee -a $(SIGNOFF_LOGS)/summary.txt
so-flat-timing: so-top-signoff
	$(call signoff_step,flat_timing,$(STEP_MAKE) flat-timing FLAT_TILE_DB=$(TILE_ECO_DB) FLAT_TOP_DB=$(TOP_FINAL_DB),flat timing in func$(comma) shift and scan_free at SS and FF with the boundary hold margin at FF)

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
CLOCK_CORNERS = slow fast

# The plan's targets, in ps: the tiles' flops against the top's registers,
# the spread between the tiles, and each port register against the mean
# arrival. The tile has none and its report judges nothing. Every verdict
# named below must be in each corner's log, so a verdict that the session
# never printed fails as a FAIL line does.
CLOCK_TARGETS_tile =
CLOCK_TARGETS_top = tiles 10 spread 20 ports 20
CLOCK_VERDICTS = tiles_vs_registers tile_spread port_registers
clock-report: check-level
	mkdir -p $(CHECKS_OUT)
	failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  tag=$$([ $$corner = slow ] && echo ss || echo ff); upper=$$(echo $$tag | tr a-z A-Z); \
	  spef=$(ROOT)/build/signoff/nlc_$(LEVEL)/parasitics/$$upper.spef; log=$(CHECKS_OUT)/$(LEVEL)_clock_$$corner.log; \
	  CLOCK_REPORT_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_ODB=$(CLOCK_DB_$(LEVEL)) \
	  LEVEL_SDC=$(ROOT)/constraints/nlc_$(LEVEL).sdc LEVEL_SPEF=$$([ -f $$spef ] && echo $$spef) \
	  BLOCK_LIBS="$(call CLOCK_BLOCKS_$(LEVEL),$$tag)" BLOCK_MEANS="$(call CLOCK_MEANS_$(LEVEL),$$corner)" CLOCK_REPORT=$(CHECKS_OUT)/$(LEVEL)_clock_$$corner.rpt \
	  CLOCK_TARGETS="$(CLOCK_TARGETS_$(LEVEL))" \
	  openroad -no_init -exit -threads 2 $(ROOT)/scripts/clock_session.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep -E '^(Clock report|PASS|FAIL)' $$log; \
	  ! grep -q '^FAIL' $$log || failed=1; \
	  for name in $(if $(CLOCK_TARGETS_$(LEVEL)),$(CLOCK_VERDICTS)); do \
	    grep -qE "^(PASS|FAIL) clock_report/$$name/$$upper: " $$log \
	      || { echo "FAIL clock_report/$$name/$$upper: no verdict in $$log"; failed=1; }; \
	  done; \
	done; \
	$(if $(CLOCK_TARGETS_$(LEVEL)),test $$failed = 0,echo "clock-report LEVEL=$(LEVEL): figures only, no targets to judge")

# Targets tightened to 0.1 ps must fail each judgement, at SS alone.
.PHONY: clock-report-bad
clock-report-bad: LEVEL = top
clock-report-bad:
	mkdir -p $(CHECKS_OUT)/bad
	! $(MAKE) --no-print-directory clock-report LEVEL=$(LEVEL) CHECKS_OUT=$(CHECKS_OUT)/bad CLOCK_CORNERS=slow \
	  CLOCK_TARGETS_$(LEVEL)="tiles 0.1 spread 0.1 ports 0.1" > $(CHECKS_OUT)/bad/clock_report.log 2>&1
	grep -E '^FAIL clock_report/' $(CHECKS_OUT)/bad/$(LEVEL)_clock_slow.log
	test $$(grep -cE '^FAIL clock_report/(tiles_vs_registers|tile_spread|port_registers)/SS: ' $(CHECKS_OUT)/bad/$(LEVEL)_clock_slow.log) = 3
	@echo "clock-report-bad: the tiles, spread and port register targets fail at 0.1 ps, as they must"
