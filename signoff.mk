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

# Every step is a row of stages (scripts/stage.py): synthesis, floorplan,
# placement, clock tree, global route, detailed route and final report at
# each level, each ECO pass, the views, each sign-off run and each own check.
# A stage is kept when its stamp under build/stages holds the same key: its
# command, its thread count, the tool versions, the content of its input
# files and the build tokens of the stages it follows. Otherwise it is built,
# and the stages after it are built too. File dates are never read, so a
# fresh clone with the build folder back keeps every finished stage; a stage
# stopped midway left no stamp and is built again. Each stage writes its
# line, with its wall time and whether it was built or kept, to the summary.
# A sign-off run passes only on SIGNOFF PASS; OPEN and PARTIAL are misses. A
# failing stage stops its own row (the rest fail at once as not built) but
# never make, so the other rows still run and report for themselves.
STAGE_DIR ?= $(ROOT)/build/stages
export STAGE_DIR
STAGE = python3 $(ROOT)/scripts/stage.py run
stage_log = --log $(SIGNOFF_LOGS)/$(1).log
comma := ,

# SIGNOFF_ARGS adds options to both levels' sign-off runs: --record renews
# runs/signoff.csv from a deciding run (make signoff SIGNOFF_ARGS=--record)
SIGNOFF_ARGS ?=
# each step's own make runs its targets one at a time
STEP_MAKE = $(MAKE) -j1 --no-print-directory

# Inputs of each stage, by content. Where it is unclear whether a stage reads
# a file, the file counts. The Makefile and top.mk hold the stages' recipes.
TILE_SYNTH_IN := rtl/nlc_pkg.sv rtl/common rtl/tile constraints/nlc_tile.sdc flow/tile/config.mk Makefile
TILE_FLOW_IN := $(TILE_SYNTH_IN) flow/tile $(addprefix flow/common/,scan_swap.tcl scan_stitch.tcl \
  region_members.tcl release_regions.tcl post_cts.tcl hold_paths.tcl)
TILE_ECO_IN := flow/tile/config.mk Makefile constraints/nlc_tile.sdc \
  $(addprefix flow/common/,eco_repair.tcl eco_steps.tcl eco_route.tcl hold_paths.tcl)
TILE_VIEWS_IN := flow/top/top.mk flow/top/tile_views.tcl constraints flow/common/clock_levels.tcl \
  $(addprefix scripts/,handoff_views.tcl handoff_sdc.tcl clock_session.tcl clock_report.tcl)
TOP_SYNTH_IN := rtl/nlc_pkg.sv rtl/common rtl/top constraints/nlc_top.sdc flow/top/config.mk flow/top/top.mk
TOP_FLOW_IN := $(TOP_SYNTH_IN) $(addprefix flow/top/,band.tcl floorplan.tcl geometry.tcl global_route.tcl \
  macros.tcl pdn.tcl pins.tcl post_pdn.tcl pre_cts.tcl refine.tcl regions.tcl resize.tcl scan_stitch.tcl \
  tile_clocks.tcl tile_limits.tcl final_report.tcl) \
  $(addprefix flow/common/,scan_swap.tcl clock_levels.tcl post_cts.tcl hold_paths.tcl)
TOP_ECO_IN := flow/top/config.mk flow/top/top.mk flow/top/final_report.tcl constraints/nlc_top.sdc \
  $(addprefix flow/common/,eco_steps.tcl eco_route.tcl clock_levels.tcl hold_paths.tcl)
SIGNOFF_IN := designs rtl constraints tb tests model runs/signoff.csv signoff/pending
CHECKS_IN := checks.mk signoff.mk scripts flow/common/clock_levels.tcl constraints

TILE_BASE := build/nlc_tile/results/asap7/nlc_tile/base
TOP_BASE := build/nlc_top/results/asap7/nlc_top/base
TOP_ECO_DIR := build/nlc_top/results/asap7/nlc_top
TILE_VIEW_FILES := $(addprefix build/nlc_tile/views/,nlc_tile.lef nlc_tile_ss.lib nlc_tile_tt.lib nlc_tile_ff.lib \
  nlc_tile_clock_slow.rpt nlc_tile_clock_fast.rpt)

# tile_stage and top_stage(stage, do-targets, outputs under base, stages before)
tile_stage = -$(STAGE) tile_$(1) $(call stage_log,tile_$(1)) --after $(4) --key threads=$(TILE_FLOW_THREADS) \
  --inputs $(if $(filter synth,$(1)),$(TILE_SYNTH_IN),$(TILE_FLOW_IN)) --outputs $(addprefix $(TILE_BASE)/,$(3)) \
  -- $(STEP_MAKE) NUM_CORES=$(TILE_FLOW_THREADS) tile-do TILE_DO="$(2)"
top_stage = -$(STAGE) top_$(1) $(call stage_log,top_$(1)) --after $(4) --key threads=$(TOP_FLOW_THREADS) \
  --inputs $(if $(filter synth,$(1)),$(TOP_SYNTH_IN),$(TOP_FLOW_IN)) --outputs $(addprefix $(TOP_BASE)/,$(3)) \
  -- $(STEP_MAKE) TOP_THREADS=$(TOP_FLOW_THREADS) top-do TOP_DO="$(2)"

# The flow's stages of a level, synthesis first after the stages named
define flow_stages
$(call $(1)_stage,synth,do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb 1_2_yosys.v,$(2))
$(call $(1)_stage,floorplan,do-floorplan,2_floorplan.odb,$(1)_synth)
$(call $(1)_stage,place,do-place,3_place.odb,$(1)_floorplan)
$(call $(1)_stage,cts,do-cts,4_cts.odb,$(1)_place)
$(call $(1)_stage,grt,do-grt,5_1_grt.odb,$(1)_cts)
$(call $(1)_stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,$(1)_grt)
$(call $(1)_stage,final,do-finish do-gds,6_final.odb 6_final.gds,$(1)_route)
endef

SIGNOFF_STEPS := so-tile-flow so-tile-eco so-tile-views so-tile-signoff so-tile-checks so-tile-floorplan \
  so-tile-clock so-top-flow so-top-eco so-top-power so-top-signoff so-top-checks so-ir-split so-top-clock so-flat-timing

.PHONY: signoff signoff-steps signoff-dry clock-report $(SIGNOFF_STEPS)

SIGNOFF_INVOCATION := $(shell date -u +%Y%m%dT%H%M%SZ)
signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	STAGE_SUMMARY=$(SIGNOFF_LOGS)/summary.txt STAGE_INVOCATION=$(SIGNOFF_INVOCATION) \
	  $(MAKE) -j4 --no-print-directory signoff-steps
	@echo "make signoff ($(SIGNOFF_INVOCATION)):"
	@cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/summary.txt

# Which stages a make signoff would keep, and which it would build: a stage
# is STALE when it or a stage before it changed. Nothing runs.
signoff-dry:
	rm -rf $(STAGE_DIR)/dry
	STAGE_DRY_RUN=1 STAGE_INVOCATION=dry-$(SIGNOFF_INVOCATION) $(MAKE) -j1 --no-print-directory signoff-steps
	rm -rf $(STAGE_DIR)/dry

signoff-steps: $(SIGNOFF_STEPS)

# Tile: built to GDS, repaired by its ECO stage, its views written
so-tile-flow:
	$(call flow_stages,tile,)
so-tile-eco: so-tile-flow
	-$(STAGE) tile_eco $(call stage_log,tile_eco) --after tile_final --key threads=$(TILE_ECO_THREADS) --inputs $(TILE_ECO_IN) \
	  --outputs $(TILE_ECO_DB) $(TILE_ECO_DB:.odb=.gds) -- $(STEP_MAKE) NUM_CORES=$(TILE_ECO_THREADS) tile-eco
so-tile-views: so-tile-eco
	-$(STAGE) tile_views $(call stage_log,tile_views) --after tile_eco --key threads=4 --inputs $(TILE_VIEWS_IN) \
	  --clean build/nlc_tile/views --outputs $(TILE_VIEW_FILES) -- $(STEP_MAKE) TOP_THREADS=4 tile-views

# Tile: judged while the top is built
so-tile-signoff: so-tile-views
	-$(STAGE) tile_signoff $(call stage_log,tile_signoff) --kind signoff --after tile_eco tile_views \
	  --inputs $(SIGNOFF_IN) signoff/nlc_tile.toml signoff/nlc_tile.limits.toml --outputs build/signoff/nlc_tile \
	  -- signoff run signoff/nlc_tile.toml -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_ARGS)
so-tile-checks: so-tile-views
	-$(STAGE) tile_checks $(call stage_log,tile_checks) --kind check --after tile_eco tile_views --inputs $(CHECKS_IN) \
	  --describe "scan shift through both chains, reset, SLVT share, slice placement" \
	  -- $(STEP_MAKE) checks check-slices LEVEL=tile CHECK_TILE_DB=$(TILE_ECO_DB)
so-tile-floorplan: so-tile-flow
	-$(STAGE) tile_floorplan_check $(call stage_log,tile_floorplan) --kind check --after tile_place --inputs $(CHECKS_IN) \
	  --describe "floorplan and scan targets on the placed tile" \
	  -- $(STEP_MAKE) check-floorplan LEVEL=tile CHECK_STAGE=3_place
# The tile's clock report holds figures only, so its line reports and never
# passes. It still fails when the report can't be written.
so-tile-clock: so-tile-signoff
	-$(STAGE) tile_clock $(call stage_log,tile_clock) --kind report --after tile_signoff --inputs $(CHECKS_IN) \
	  --describe "insertion and skew by branch at SS and FF, judged nothing" \
	  -- $(STEP_MAKE) clock-report LEVEL=tile

# Top: built on the tile's views, then judged; its power counts each tile
# with the tile's own sign-off run
so-top-flow: so-tile-views
	$(call flow_stages,top,tile_eco tile_views)
so-top-eco: so-top-flow
	-$(STAGE) top_eco_first $(call stage_log,top_eco_first) --after top_final --key threads=$(TOP_FLOW_THREADS) \
	  --inputs $(TOP_ECO_IN) flow/top/eco.tcl --outputs $(TOP_ECO_DIR)/eco_first/6_1_fill.odb \
	  -- $(STEP_MAKE) TOP_THREADS=$(TOP_FLOW_THREADS) top-eco-first
	-$(STAGE) top_eco_first_report $(call stage_log,top_eco_first_report) --after top_eco_first --key threads=$(TOP_FLOW_THREADS) \
	  --inputs $(TOP_ECO_IN) --outputs $(TOP_ECO_DIR)/eco_first/6_final.spef \
	  -- $(STEP_MAKE) TOP_THREADS=$(TOP_FLOW_THREADS) top-eco-first-report
	-$(STAGE) top_eco_second $(call stage_log,top_eco_second) --after top_eco_first_report --key threads=$(TOP_FLOW_THREADS) \
	  --inputs $(TOP_ECO_IN) flow/top/eco_pass.tcl --outputs $(TOP_ECO_DIR)/eco/6_1_fill.odb \
	  -- $(STEP_MAKE) TOP_THREADS=$(TOP_FLOW_THREADS) top-eco-second
	-$(STAGE) top_eco_final $(call stage_log,top_eco_final) --after top_eco_second --key threads=$(TOP_FLOW_THREADS) \
	  --inputs $(TOP_ECO_IN) --outputs $(TOP_FINAL_DB) $(TOP_FINAL_DB:.odb=.gds) \
	  -- $(STEP_MAKE) TOP_THREADS=$(TOP_FLOW_THREADS) top-eco-final
so-top-power: so-top-flow
	-$(STAGE) top_power_sources $(call stage_log,top_power_sources) --after top_floorplan \
	  --inputs flow/top/top.mk flow/top/power_sources.tcl --outputs signoff/nlc_top_power.toml \
	  -- $(STEP_MAKE) top-power-sources
so-top-signoff: so-top-eco so-top-power so-tile-signoff
	-$(STAGE) top_signoff $(call stage_log,top_signoff) --kind signoff --after top_eco_final top_power_sources tile_signoff \
	  --inputs $(SIGNOFF_IN) signoff --outputs build/signoff/nlc_top \
	  -- signoff run signoff/nlc_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS)
so-top-checks: so-top-eco
	-$(STAGE) top_checks $(call stage_log,top_checks) --kind check --after top_eco_final tile_eco tile_views --inputs $(CHECKS_IN) \
	  --describe "scan shift through the 32 chains, reset, SLVT share, floorplan, pins and clock wires in the gaps" \
	  -- $(STEP_MAKE) checks check-floorplan check-clock-gaps-bad LEVEL=top CHECK_TOP_DB=$(TOP_FINAL_DB) CHECK_TILE_DB=$(TILE_ECO_DB)
so-ir-split: so-top-signoff so-tile-signoff
	-$(STAGE) ir_split $(call stage_log,ir_split) --kind check --after top_signoff tile_signoff --inputs $(CHECKS_IN) \
	  --describe "IR drop of tile and top within the split" -- $(STEP_MAKE) ir-split ir-split-bad
so-top-clock: so-top-signoff
	-$(STAGE) top_clock $(call stage_log,top_clock) --kind check --after top_signoff tile_views --inputs $(CHECKS_IN) \
	  --describe "tiles vs registers, tile spread, port registers at SS and FF" \
	  -- $(STEP_MAKE) clock-report clock-report-bad LEVEL=top
so-flat-timing: so-top-signoff
	-$(STAGE) flat_timing $(call stage_log,flat_timing) --kind check --after top_signoff tile_signoff --inputs $(CHECKS_IN) flat.mk \
	  --describe "flat timing in func, shift and scan_free at SS and FF with the boundary hold margin at FF" \
	  -- $(STEP_MAKE) flat-timing FLAT_TILE_DB=$(TILE_ECO_DB) FLAT_TOP_DB=$(TOP_FINAL_DB)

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
