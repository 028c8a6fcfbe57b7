# Checks of every landing: `make ci`, also the test command of the README
# Verification and the flow run side by side; each signoff run has its own
# out folder, since a run empties its folder first.

CI_THREADS ?= 6
CI_OUT := $(ROOT)/build/ci
TILE_RESULTS := $(ROOT)/build/nlc_tile/results/asap7/nlc_tile/base
TILE_REPORTS := $(ROOT)/build/nlc_tile/reports/asap7/nlc_tile/base
TOP_SYNTH := $(ROOT)/build/nlc_top/results/asap7/nlc_top/base/1_2_yosys.v
SS_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
                 $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
SIGNOFF_SUMMARY = grep -E '^(PASS|FAIL|SIGNOFF)|fail ' $(CI_OUT)/$(1).log

.PHONY: ci-own ci ci-verify ci-flow ci-model ci-bench ci-mutants ci-tile-place ci-tile-checks ci-checks-bad ci-early ci-stages

ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -j2 ci-verify ci-flow
	@echo "CI: model, bench, mutants, coverage, tile placement gate, floorplan and scan targets, scan shift, reset, Vt, early sign-off of both levels, make signoff's stage keeping"
	@echo "ci: 13 passed, 0 failed"

# Verification
ci-verify: ci-model ci-bench ci-mutants ci-stages

# make signoff's stages kept and built by content (scripts/stage.py); the
# test must fail on a stage that never reads its inputs
ci-stages:
	mkdir -p $(CI_OUT)
	python3 scripts/stage_test.py --work $(CI_OUT)/stages > $(CI_OUT)/stages.log 2>&1 || { cat $(CI_OUT)/stages.log; exit 1; }
	tail -1 $(CI_OUT)/stages.log
	! python3 scripts/stage_test.py --work $(CI_OUT)/stages_bad --bad > $(CI_OUT)/stages_bad.log 2>&1
	grep -q '^FAIL stage_test/new_content_builds_all' $(CI_OUT)/stages_bad.log
	@echo "stage test: fails on a stage that never reads its inputs, as it must"

ci-model:
	mkdir -p $(CI_OUT)
	python3 model/test_model.py | tee $(CI_OUT)/model.log | tail -1
	grep -q ' 0 failed' $(CI_OUT)/model.log

ci-bench: ci-model
	signoff run signoff/nlc_top.toml --only lock,design,bench -j 4 --out build/signoff/ci_bench > $(CI_OUT)/bench.log 2>&1 || { cat $(CI_OUT)/bench.log; exit 1; }
	$(call SIGNOFF_SUMMARY,bench)
	signoff run signoff/nlc_tile.toml --only lock,design -j 2 --out build/signoff/ci_tile_design > $(CI_OUT)/tile_design.log 2>&1 || { cat $(CI_OUT)/tile_design.log; exit 1; }
	$(call SIGNOFF_SUMMARY,tile_design)

ci-mutants: ci-bench
	signoff run signoff/nlc_top.toml --only mutants,coverage -j $(CI_THREADS) --out build/signoff/ci_mutants > $(CI_OUT)/mutants.log 2>&1 || { cat $(CI_OUT)/mutants.log; exit 1; }
	$(call SIGNOFF_SUMMARY,mutants)

# Flow: the tile, the main partition, through global placement
ci-flow: ci-tile-checks ci-checks-bad ci-own ci-early

ci-tile-place:
	$(MAKE) --no-print-directory NUM_CORES=4 tile-place-gp

ci-tile-checks: ci-tile-place
	NLC_DB=$(TILE_RESULTS)/3_3_place_gp.odb NLC_SDC=$(ROOT)/constraints/nlc_tile.sdc NLC_LIBS="$(SS_LIBS)" \
	  openroad -exit -no_init scripts/check_placed.tcl > $(CI_OUT)/tile_placed.log 2>&1 || { grep -E '^(PASS|FAIL)|Error' $(CI_OUT)/tile_placed.log; exit 1; }
	grep -E '^(PASS|FAIL)|passed' $(CI_OUT)/tile_placed.log
	NLC_LEVEL=nlc_tile NLC_DB=$(TILE_RESULTS)/3_3_place_gp.odb NLC_MAX_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/tile/config.mk) \
	  NLC_SYNTH_AREA=$$(awk '/Chip area/ {print $$NF}' $(TILE_REPORTS)/synth_stat.txt) \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(CI_OUT)/tile_floorplan.log 2>&1 || { grep -E '^(PASS|FAIL)|Error' $(CI_OUT)/tile_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)|passed' $(CI_OUT)/tile_floorplan.log

# The floorplan database has no power pins and no chains yet, so both checks
# must fail on it.
ci-checks-bad: ci-tile-place
	! NLC_LEVEL=nlc_tile NLC_DB=$(TILE_RESULTS)/2_1_floorplan.odb NLC_MAX_LAYER=M6 NLC_SYNTH_AREA=1 \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(CI_OUT)/bad_floorplan.log 2>&1
	grep -q '^FAIL scan_chains' $(CI_OUT)/bad_floorplan.log
	grep -q '^FAIL supply_pins' $(CI_OUT)/bad_floorplan.log
	! NLC_DB=$(TILE_RESULTS)/2_1_floorplan.odb NLC_SDC=$(ROOT)/constraints/nlc_tile.sdc NLC_LIBS="$(SS_LIBS)" \
	  openroad -exit -no_init scripts/check_placed.tcl > $(CI_OUT)/bad_placed.log 2>&1
	grep -q '^FAIL supplies' $(CI_OUT)/bad_placed.log
	@echo "the floorplan and placement checks fail on the unstitched floorplan, as they must"

# Own checks of the placed tile: scan shift through both chains, no control
# output unknown after reset, SLVT share; each also on a broken input
ci-own: ci-tile-place
	$(MAKE) --no-print-directory checks checks-bad LEVEL=tile CHECK_STAGE=3_3_place_gp > $(CI_OUT)/own.log 2>&1 || { tail -30 $(CI_OUT)/own.log; exit 1; }
	grep -E '^(PASS|FAIL|vt_mix)|checks-bad:' $(CI_OUT)/own.log

# Early sign-off: the tile on its placed database, the top on its netlist
ci-early: ci-tile-place
	signoff run signoff/nlc_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/ci_tile_early > $(CI_OUT)/tile_early.log 2>&1 || { cat $(CI_OUT)/tile_early.log; exit 1; }
	$(call SIGNOFF_SUMMARY,tile_early)
	$(MAKE) --no-print-directory TILE_ODB=$(TILE_RESULTS)/3_3_place_gp.odb TILE_SDC=$(TILE_RESULTS)/2_floorplan.sdc tile-views
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/nlc_top.toml --early $(TOP_SYNTH) -j 4 --out build/signoff/ci_top_early > $(CI_OUT)/top_early.log 2>&1 || { cat $(CI_OUT)/top_early.log; exit 1; }
	$(call SIGNOFF_SUMMARY,top_early)
