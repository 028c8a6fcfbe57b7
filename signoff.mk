# Full rebuild and sign-off of both levels: `make signoff`, outside CI
#
# The tile's floorplan targets are checked on its placed database, because
# the slice regions are released before the clock tree; the routed tile's
# slice placement is held by check-slices.
#
# The tile is built to GDS, repaired by its ECO stage and signed off, its
# views are written, then the top is built on those views and signed off.
# The project's own checks follow at each level. A failing step does not stop
# the others; the summary at the end lists every verdict, and make fails when
# any of them is not a pass.

SIGNOFF_THREADS ?= 8
SIGNOFF_LOGS := $(ROOT)/build/signoff_logs
TILE_ECO_DB := $(ROOT)/build/nlc_tile/results/asap7/nlc_tile/eco/6_final.odb
TOP_FINAL_DB := $(ROOT)/build/nlc_top/results/asap7/nlc_top/base/6_final.odb

# One step: its log, and a line in the summary. A sign-off run passes only
# on SIGNOFF PASS; OPEN and PARTIAL exit 0 but are listed as misses.
signoff_step = { $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 && echo "PASS $(1)" || echo "FAIL $(1) (build/signoff_logs/$(1).log)"; } | tee -a $(SIGNOFF_LOGS)/summary.txt
signoff_verdict = { signoff run $(2) -j $(SIGNOFF_THREADS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  verdict="$$(tail -1 $(SIGNOFF_LOGS)/$(1).log)"; \
  case "$$verdict" in "SIGNOFF PASS"*) echo "PASS $(1): $$verdict";; *) echo "FAIL $(1): $$verdict";; esac; } | tee -a $(SIGNOFF_LOGS)/summary.txt

.PHONY: signoff signoff-tile signoff-top clock-report

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory signoff-tile
	$(MAKE) --no-print-directory signoff-top
	@echo "make signoff:"
	@cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/summary.txt

signoff-tile:
	mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,tile_flow,$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_THREADS) tile-floorplan tile-final)
	$(call signoff_step,tile_eco,$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_THREADS) tile-eco)
	$(call signoff_step,tile_views,$(MAKE) --no-print-directory tile-views)
	$(call signoff_verdict,tile_signoff,signoff/nlc_tile.toml)
	$(call signoff_step,tile_checks,$(MAKE) --no-print-directory checks check-slices LEVEL=tile CHECK_TILE_DB=$(TILE_ECO_DB))
	$(call signoff_step,tile_floorplan,$(MAKE) --no-print-directory check-floorplan LEVEL=tile CHECK_STAGE=3_place)
	$(call signoff_step,tile_clock,$(MAKE) --no-print-directory clock-report LEVEL=tile)

signoff-top:
	mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,top_flow,$(MAKE) --no-print-directory TOP_THREADS=$(SIGNOFF_THREADS) top-floorplan top-final)
	$(call signoff_step,top_power_sources,$(MAKE) --no-print-directory top-power-sources)
	$(call signoff_verdict,top_signoff,signoff/nlc_top.toml)
	$(call signoff_step,top_checks,$(MAKE) --no-print-directory checks check-floorplan LEVEL=top CHECK_TOP_STAGE=6_final CHECK_TILE_DB=$(TILE_ECO_DB))
	$(call signoff_step,ir_split,$(MAKE) --no-print-directory ir-split ir-split-bad)
	$(call signoff_step,top_clock,$(MAKE) --no-print-directory clock-report LEVEL=top)
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing FLAT_TILE_DB=$(TILE_ECO_DB))

# Clock insertion and skew by branch, at SS and FF, one corner a session,
# with sign-off's extracted parasitics where they exist
CLOCK_DB_tile = $(TILE_ECO_DB)
CLOCK_DB_top = $(TOP_FINAL_DB)
CLOCK_BLOCKS_tile =
CLOCK_BLOCKS_top = nlc_tile $(ROOT)/build/nlc_tile/views/nlc_tile_$(1).lib
clock-report: check-level
	mkdir -p $(CHECKS_OUT)
	for corner in slow fast; do \
	  tag=$$([ $$corner = slow ] && echo ss || echo ff); spef=$(ROOT)/build/signoff/nlc_$(LEVEL)/parasitics/$$(echo $$tag | tr a-z A-Z).spef; \
	  CLOCK_REPORT_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_ODB=$(CLOCK_DB_$(LEVEL)) \
	  LEVEL_SDC=$(ROOT)/constraints/nlc_$(LEVEL).sdc LEVEL_SPEF=$$([ -f $$spef ] && echo $$spef) \
	  BLOCK_LIBS="$(call CLOCK_BLOCKS_$(LEVEL),$$tag)" CLOCK_REPORT=$(CHECKS_OUT)/$(LEVEL)_clock_$$corner.rpt \
	  openroad -no_init -exit -threads 2 $(ROOT)/scripts/clock_session.tcl > $(CHECKS_OUT)/$(LEVEL)_clock_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS_OUT)/$(LEVEL)_clock_$$corner.log; exit 1; }; \
	  grep '^Clock report' $(CHECKS_OUT)/$(LEVEL)_clock_$$corner.log; \
	done
