# Own checks of the flow's netlists and databases, at LEVEL tile or top
#   make check-scan LEVEL=tile     scan shift through every chain, Icarus
#   make check-reset LEVEL=tile    no control output X or Z after reset, Icarus
#   make check-vt LEVEL=tile       SLVT share of the standard cells, at most 25%
#   make checks LEVEL=tile         all three
#   make checks-bad                each check fails on a broken input, as it must
#   make check-slices              slice placement of the tile's registers

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LEVEL ?= tile
CHECK_STAGE ?= 3_place
CHECK_TOP_STAGE ?= $(CHECK_STAGE)
CHECKS_OUT := $(CHECKS_ROOT)/build/checks_own

# Databases of the flow
CHECK_TILE_DB ?= $(CHECKS_ROOT)/build/nlc_tile/results/asap7/nlc_tile/base/$(CHECK_STAGE).odb
CHECK_TILE_CHAINS ?= $(CHECKS_ROOT)/build/nlc_tile/reports/asap7/nlc_tile/base/scan_chains.txt
CHECK_TILE_LIB ?= $(CHECKS_ROOT)/build/nlc_tile/views/nlc_tile_ss.lib
CHECK_TOP_DB ?= $(CHECKS_ROOT)/build/nlc_top/results/asap7/nlc_top/base/$(CHECK_TOP_STAGE).odb

# The top's netlist takes the tile's netlist beside it. The tile's Liberty
# view gives the buses of the tile's pins, which the top database lacks.
CHECK_DB_tile = $(CHECK_TILE_DB)
CHECK_DB_top = $(CHECK_TOP_DB)
CHECK_NETLISTS_tile = --db $(CHECK_TILE_DB)
CHECK_NETLISTS_top = --db $(CHECK_TOP_DB) --db $(CHECK_TILE_DB) --liberty $(CHECK_TILE_LIB)
CHECK_SCAN_ARGS_tile = --chains $(CHECK_TILE_CHAINS)
CHECK_SCAN_ARGS_top = --timeout 5400

.PHONY: check-level check-scan check-reset check-vt checks checks-bad check-slices

check-level:
	@case "$(LEVEL)" in tile|top) ;; *) echo "checks: LEVEL must be tile or top, not '$(LEVEL)'" >&2; exit 1;; esac

check-scan: check-level
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py --level $(LEVEL) $(CHECK_NETLISTS_$(LEVEL)) \
	  $(CHECK_SCAN_ARGS_$(LEVEL)) --out $(CHECKS_OUT)/$(LEVEL)_scan

check-reset: check-level
	python3 $(CHECKS_ROOT)/scripts/reset_x.py --level $(LEVEL) $(CHECK_NETLISTS_$(LEVEL)) \
	  --out $(CHECKS_OUT)/$(LEVEL)_reset

check-vt: check-level
	mkdir -p $(CHECKS_OUT)
	NLC_DB=$(CHECK_DB_$(LEVEL)) openroad -exit -no_init $(CHECKS_ROOT)/scripts/vt_mix.tcl \
	  > $(CHECKS_OUT)/$(LEVEL)_vt.log 2>&1 || { grep -E '^(PASS|FAIL)|Error' $(CHECKS_OUT)/$(LEVEL)_vt.log; exit 1; }
	grep -E '^(vt_mix|PASS|FAIL)' $(CHECKS_OUT)/$(LEVEL)_vt.log

checks: check-scan check-reset check-vt

# Broken inputs, from the tile netlist that check-scan wrote: one scan flop
# with its scan enable tied low, and the reset port cut off from the logic.
# The threshold check must fail a limit below the tile's own share.
CHECKS_BAD := $(CHECKS_OUT)/bad
checks-bad: LEVEL = tile
checks-bad: check-scan
	mkdir -p $(CHECKS_BAD)
	awk -v tie="1'b0" '/^ SDFH/ {flop = 1} flop && !done && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(" tie ")"); done = 1} {print}' \
	  $(CHECKS_OUT)/tile_scan/netlist0.v > $(CHECKS_BAD)/tile_se_tied.v
	sed "s/(rst_n)/(1'b1)/g" $(CHECKS_OUT)/tile_scan/netlist0.v > $(CHECKS_BAD)/tile_no_reset.v
	! python3 $(CHECKS_ROOT)/scripts/scan_shift.py --level tile --netlist $(CHECKS_BAD)/tile_se_tied.v \
	  --out $(CHECKS_BAD)/scan > $(CHECKS_BAD)/scan.log 2>&1
	grep -q '^FAIL chain' $(CHECKS_BAD)/scan.log
	! python3 $(CHECKS_ROOT)/scripts/reset_x.py --level tile --netlist $(CHECKS_BAD)/tile_no_reset.v \
	  --out $(CHECKS_BAD)/reset > $(CHECKS_BAD)/reset.log 2>&1
	grep -q '^FAIL reset_x: [0-9]* unknown' $(CHECKS_BAD)/reset.log
	! NLC_DB=$(CHECK_TILE_DB) NLC_SLVT_LIMIT=1 openroad -exit -no_init $(CHECKS_ROOT)/scripts/vt_mix.tcl > $(CHECKS_BAD)/vt.log 2>&1
	grep -q '^FAIL vt_mix: SLVT' $(CHECKS_BAD)/vt.log
	grep -hE '^FAIL' $(CHECKS_BAD)/scan.log $(CHECKS_BAD)/reset.log $(CHECKS_BAD)/vt.log
	@echo "checks-bad: the scan, reset and threshold checks fail on broken inputs, as they must"

# Slice placement, against the places that the placement script wrote
CHECK_SLICES ?= $(CHECKS_ROOT)/build/nlc_tile/reports/asap7/nlc_tile/base/slice_places.txt
check-slices:
	mkdir -p $(CHECKS_OUT)
	NLC_DB=$(CHECK_TILE_DB) NLC_SLICES=$(CHECK_SLICES) openroad -exit -no_init $(CHECKS_ROOT)/scripts/check_slices.tcl \
	  > $(CHECKS_OUT)/tile_slices.log 2>&1 || { grep -E '^(PASS|FAIL)|Error' $(CHECKS_OUT)/tile_slices.log; exit 1; }
	grep -E 'passed' $(CHECKS_OUT)/tile_slices.log

# IR drop split between the levels, from both sign-off reports
IR_TILE_REPORT ?= $(CHECKS_ROOT)/build/signoff/nlc_tile/report.json
IR_TOP_REPORT ?= $(CHECKS_ROOT)/build/signoff/nlc_top/report.json
.PHONY: ir-split ir-split-bad
ir-split:
	python3 $(CHECKS_ROOT)/scripts/ir_split.py --tile $(IR_TILE_REPORT) --top $(IR_TOP_REPORT)

# A top report whose drop is over its share must fail.
ir-split-bad:
	mkdir -p $(CHECKS_OUT)/bad
	printf '%s\n' '{"checks": {"ir": {"status": "fail", "figures": {"ir_drop_pct": {"value": 2.5}}}}}' > $(CHECKS_OUT)/bad/top_ir.json
	! python3 $(CHECKS_ROOT)/scripts/ir_split.py --tile $(IR_TILE_REPORT) --top $(CHECKS_OUT)/bad/top_ir.json > $(CHECKS_OUT)/bad/ir_split.log 2>&1
	grep -q '^FAIL top: 2.500%' $(CHECKS_OUT)/bad/ir_split.log
	@echo "ir-split-bad: a top drop of 2.5% fails, as it must"

# Floorplan and scan targets on a level's database: utilization, outline,
# pin sides and order, channels, supply pins, routing layers and chains
CHECK_FLOOR_FLOW_tile = $(CHECKS_ROOT)/flow/tile/config.mk
CHECK_FLOOR_FLOW_top = $(CHECKS_ROOT)/flow/top/config.mk
CHECK_FLOOR_STAT_tile = $(CHECKS_ROOT)/build/nlc_tile/reports/asap7/nlc_tile/base/synth_stat.txt
CHECK_FLOOR_STAT_top = $(CHECKS_ROOT)/build/nlc_top/reports/asap7/nlc_top/base/synth_stat.txt
.PHONY: check-floorplan
check-floorplan: check-level
	mkdir -p $(CHECKS_OUT)
	NLC_LEVEL=nlc_$(LEVEL) NLC_DB=$(CHECK_DB_$(LEVEL)) \
	  NLC_MAX_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(CHECK_FLOOR_FLOW_$(LEVEL))) \
	  NLC_SYNTH_AREA=$$(awk '/Chip area/ {area = $$NF} END {print area}' $(CHECK_FLOOR_STAT_$(LEVEL))) \
	  openroad -exit -no_init $(CHECKS_ROOT)/scripts/check_floorplan.tcl > $(CHECKS_OUT)/$(LEVEL)_floorplan.log 2>&1 \
	    || { grep -E '^(PASS|FAIL)|Error' $(CHECKS_OUT)/$(LEVEL)_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)|passed' $(CHECKS_OUT)/$(LEVEL)_floorplan.log
	$(if $(filter top,$(LEVEL)),$(call clock_gaps_run,$(CHECK_DB_top),$(CHECKS_OUT)/top_clock_gaps.log))

# Clock wires in the gaps between the top's tiles, on the routed top
clock_gaps_run = NLC_DB=$(1) openroad -python -no_init -exit $(CHECKS_ROOT)/scripts/clock_gaps.py > $(2) 2>&1 \
	  || { grep -E '^(PASS|FAIL|info)|Error' $(2); exit 1; }; grep -E '^(PASS|FAIL|info)' $(2)

# A clock wire added to a gap must fail the check.
.PHONY: check-clock-gaps-bad
check-clock-gaps-bad:
	mkdir -p $(CHECKS_OUT)/bad
	! NLC_DB=$(CHECK_DB_top) NLC_INJECT_GAP_WIRE=1 openroad -python -no_init -exit $(CHECKS_ROOT)/scripts/clock_gaps.py \
	  > $(CHECKS_OUT)/bad/clock_gaps.log 2>&1
	grep -q '^FAIL clock_gaps: 1 clock nets with wire in a gap' $(CHECKS_OUT)/bad/clock_gaps.log
	grep -E '^(FAIL|info)' $(CHECKS_OUT)/bad/clock_gaps.log
	@echo "check-clock-gaps-bad: a clock wire added to a gap fails the check, as it must"

# Markers of the tile's ECO detailed route, measured on its final database:
# a marker that breaks the kit's spacing or shorts two nets fails, and so
# does one whose shapes are not found; a clock net's double spacing alone
# does not.
ROUTE_MARKERS_DB ?= $(CHECKS_ROOT)/build/nlc_tile/results/asap7/nlc_tile/eco/6_final.odb
ROUTE_MARKERS_REPORT ?= $(CHECKS_ROOT)/build/nlc_tile/reports/asap7/nlc_tile/eco/eco_route_drc.rpt
route_markers_run = openroad -python -no_init -threads 2 $(CHECKS_ROOT)/scripts/route_markers.py
.PHONY: route-markers route-markers-bad
route-markers:
	mkdir -p $(CHECKS_OUT)
	NLC_DB=$(ROUTE_MARKERS_DB) NLC_DRC_REPORT=$(ROUTE_MARKERS_REPORT) NLC_MARKERS_OUT=$(CHECKS_OUT)/tile_route_markers.txt \
	  $(route_markers_run) > $(CHECKS_OUT)/tile_route_markers.log 2>&1 \
	    || { grep -E '^(summary|PASS|FAIL)|Error' $(CHECKS_OUT)/tile_route_markers.log; exit 1; }
	grep -E '^(summary|PASS|FAIL)' $(CHECKS_OUT)/tile_route_markers.log

# A scratch copy of the database with one marker's net given a wire over the
# other net's shape, with that marker alone, must fail as a kit break; a
# report line that does not parse must fail too.
route-markers-bad:
	mkdir -p $(CHECKS_OUT)/bad
	NLC_DB=$(ROUTE_MARKERS_DB) NLC_DRC_REPORT=$(ROUTE_MARKERS_REPORT) \
	  NLC_MARKERS_BAD_DB=$(CHECKS_OUT)/bad/tile_short.odb NLC_MARKERS_BAD_REPORT=$(CHECKS_OUT)/bad/tile_short.rpt \
	  $(route_markers_run) > $(CHECKS_OUT)/bad/route_markers_input.log 2>&1 \
	    || { grep -E '^(info|FAIL)|Error' $(CHECKS_OUT)/bad/route_markers_input.log; exit 1; }
	! NLC_DB=$(CHECKS_OUT)/bad/tile_short.odb NLC_DRC_REPORT=$(CHECKS_OUT)/bad/tile_short.rpt \
	  NLC_MARKERS_OUT=$(CHECKS_OUT)/bad/route_markers.txt $(route_markers_run) > $(CHECKS_OUT)/bad/route_markers.log 2>&1
	grep -q '^FAIL route_markers: 1 kit, 0 unmeasured of 1 markers' $(CHECKS_OUT)/bad/route_markers.log
	sed '3s/ on Layer / at Layer /' $(ROUTE_MARKERS_REPORT) > $(CHECKS_OUT)/bad/garbled.rpt
	! NLC_DB=$(ROUTE_MARKERS_DB) NLC_DRC_REPORT=$(CHECKS_OUT)/bad/garbled.rpt \
	  NLC_MARKERS_OUT=$(CHECKS_OUT)/bad/garbled.txt $(route_markers_run) > $(CHECKS_OUT)/bad/garbled.log 2>&1
	grep -q '^FAIL route_markers: .* line 3: no bbox' $(CHECKS_OUT)/bad/garbled.log
	grep -hE '^(info|FAIL)' $(CHECKS_OUT)/bad/route_markers_input.log $(CHECKS_OUT)/bad/route_markers.log \
	  $(CHECKS_OUT)/bad/garbled.log
	@echo "route-markers-bad: a wire laid over another net's shape and a garbled report line fail, as they must"
