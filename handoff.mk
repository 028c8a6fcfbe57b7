# Hand-off views of both levels for chip integration
#   make handoff              GDS, LEF abstract, netlist, SPEF of each corner, SDC of
#                             each mode, late and early Liberty at SS, TT and FF of
#                             nlc_tile and nlc_top, and the tile's slice placement
#                             with its check
#   make handoff-check        each view as chip integration reads it, and the top's
#                             port timing in a wrapper against sign-off's
#   make handoff-check-bad    the checks fail on broken views, as they must

HANDOFF_OUT ?= $(ROOT)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_LOGS = $(HANDOFF_OUT)/logs
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_LEVELS = nlc_tile nlc_top
HANDOFF_DB_nlc_tile = $(ROOT)/build/nlc_tile/results/asap7/nlc_tile/eco/6_final.odb
HANDOFF_DB_nlc_top = $(ROOT)/build/nlc_top/results/asap7/nlc_top/eco/6_final.odb

# The top's views and constraints read the tile's hand-off Liberty of the
# same corner, and the top's early view the tile's early one as well.
HANDOFF_BLOCK_LIBS_nlc_top = $(HANDOFF_OUT)/nlc_tile/nlc_tile_CORNER.lib
HANDOFF_BLOCK_EARLY_LIBS_nlc_top = $(HANDOFF_OUT)/nlc_tile/nlc_tile_CORNER_early.lib
TOP_VIEWS_OUT ?= $(HANDOFF_WORK)/nlc_top

# Run one openroad session, its log in HANDOFF_LOGS
# $(1) log name, $(2) environment and script
define handoff_session
	mkdir -p $(HANDOFF_LOGS)
	$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

# Netlist and parasitics
# $(1) level
define handoff_extract
$(addprefix $(HANDOFF_OUT)/$(1)/$(1),.v _SS.spef _TT.spef _FF.spef) &: $(HANDOFF_DB_$(1)) $(ROOT)/scripts/handoff_extract.tcl
	$(call handoff_session,$(1)_extract,HANDOFF_ODB=$(HANDOFF_DB_$(1)) HANDOFF_DIR=$(HANDOFF_OUT)/$(1) \
	  HANDOFF_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules $(HANDOFF_OPENROAD) $(ROOT)/scripts/handoff_extract.tcl)
endef

# Abstract and the late and early timing views of one corner, in a session
# of its own
# $(1) level, $(2) corner, $(3) Liberty tag, $(4) parasitics corner, $(5) views folder
define handoff_views
$(5)/$(1)_$(3).lib $(5)/$(1)_$(3)_early.lib $(5)/$(1)_$(3)_clock.tcl $(if $(filter slow,$(2)),$(5)/$(1).lef) &: \
    $(HANDOFF_DB_$(1)) $(HANDOFF_OUT)/$(1)/$(1)_$(4).spef $(ROOT)/flow/top/tile_views.tcl $(ROOT)/scripts/handoff_views.tcl \
    $(subst CORNER,$(3),$(HANDOFF_BLOCK_LIBS_$(1)) $(HANDOFF_BLOCK_EARLY_LIBS_$(1)))
	$(call handoff_session,$(1)_views_$(2),VIEW_CORNER=$(2) VIEW_HANDOFF=1 VIEW_SPEF=$(HANDOFF_OUT)/$(1)/$(1)_$(4).spef \
	  TILE_ODB=$(HANDOFF_DB_$(1)) TILE_SDC=$(basename $(HANDOFF_DB_$(1))).sdc VIEWS_DIR=$(5) \
	  PLATFORM_DIR=$(HANDOFF_PLATFORM) $(if $(HANDOFF_BLOCK_LIBS_$(1)),VIEW_BLOCK_LIBS=$(HANDOFF_BLOCK_LIBS_$(1))) \
	  $(if $(HANDOFF_BLOCK_EARLY_LIBS_$(1)),VIEW_BLOCK_EARLY_LIBS=$(HANDOFF_BLOCK_EARLY_LIBS_$(1))) \
	  $(HANDOFF_OPENROAD) $(ROOT)/flow/top/tile_views.tcl)
endef

# Constraints of one mode, with the reference registers found at SS
# $(1) level, $(2) mode
define handoff_sdc
$(HANDOFF_OUT)/$(1)/$(1)_$(2).sdc: $(HANDOFF_DB_$(1)) $(HANDOFF_OUT)/$(1)/$(1)_SS.spef $(ROOT)/constraints/$(1)_$(2).sdc \
    $(ROOT)/constraints/$(1).sdc $(ROOT)/scripts/handoff_sdc.tcl $(subst CORNER,ss,$(HANDOFF_BLOCK_LIBS_$(1)))
	$(call handoff_session,$(1)_sdc_$(2),HANDOFF_CORNER=SS HANDOFF_MODE_SDC=$(ROOT)/constraints/$(1)_$(2).sdc HANDOFF_SDC=$$@ \
	  HANDOFF_ODB=$(HANDOFF_DB_$(1)) HANDOFF_SPEF=$(HANDOFF_OUT)/$(1)/$(1)_SS.spef PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  $(if $(HANDOFF_BLOCK_LIBS_$(1)),HANDOFF_BLOCK_LIBS=$(subst CORNER,ss,$(HANDOFF_BLOCK_LIBS_$(1)))) \
	  $(HANDOFF_OPENROAD) $(ROOT)/scripts/handoff_sdc.tcl)
endef

HANDOFF_VIEWS_DIR_nlc_tile = $(HANDOFF_WORK)/nlc_tile
HANDOFF_VIEWS_DIR_nlc_top = $(TOP_VIEWS_OUT)
$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_extract,$(level))) \
  $(eval $(call handoff_views,$(level),slow,ss,SS,$(HANDOFF_VIEWS_DIR_$(level)))) \
  $(eval $(call handoff_views,$(level),typical,tt,TT,$(HANDOFF_VIEWS_DIR_$(level)))) \
  $(eval $(call handoff_views,$(level),fast,ff,FF,$(HANDOFF_VIEWS_DIR_$(level)))) \
  $(eval $(call handoff_sdc,$(level),func)) \
  $(eval $(call handoff_sdc,$(level),shift)))

# Views into the hand-off folder
HANDOFF_VIEWS_nlc_tile = nlc_tile.lef $(foreach tag,ss tt ff,nlc_tile_$(tag).lib nlc_tile_$(tag)_early.lib nlc_tile_$(tag)_clock.tcl)
HANDOFF_VIEWS_nlc_top = nlc_top.lef $(foreach tag,ss tt ff,nlc_top_$(tag).lib nlc_top_$(tag)_early.lib nlc_top_$(tag)_clock.tcl)
$(addprefix $(HANDOFF_OUT)/nlc_tile/,$(HANDOFF_VIEWS_nlc_tile)): $(HANDOFF_OUT)/nlc_tile/%: $(HANDOFF_VIEWS_DIR_nlc_tile)/%
	cp $< $@
$(addprefix $(HANDOFF_OUT)/nlc_top/,$(HANDOFF_VIEWS_nlc_top)): $(HANDOFF_OUT)/nlc_top/%: $(HANDOFF_VIEWS_DIR_nlc_top)/%
	cp $< $@

# Layout
$(HANDOFF_OUT)/nlc_tile/nlc_tile.gds: $(dir $(HANDOFF_DB_nlc_tile))6_final.gds
	mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF_OUT)/nlc_top/nlc_top.gds: $(dir $(HANDOFF_DB_nlc_top))6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

# Slice placement and its check, with the places that the placement wrote
# and the verdict helper that the check sources
HANDOFF_SLICES = slice_place.tcl check_slices.tcl verdict.tcl slice_places.txt
HANDOFF_SLICE_SOURCE_slice_place.tcl = $(ROOT)/flow/tile/slice_place.tcl
HANDOFF_SLICE_SOURCE_check_slices.tcl = $(ROOT)/scripts/check_slices.tcl
HANDOFF_SLICE_SOURCE_verdict.tcl = $(ROOT)/scripts/verdict.tcl
HANDOFF_SLICE_SOURCE_slice_places.txt = $(ROOT)/build/nlc_tile/reports/asap7/nlc_tile/base/slice_places.txt
$(foreach file,$(HANDOFF_SLICES),$(eval $(HANDOFF_OUT)/nlc_tile/$(file): $(HANDOFF_SLICE_SOURCE_$(file)) ; mkdir -p $$(dir $$@) && cp $$< $$@))

HANDOFF_FILES_nlc_tile = $(addprefix $(HANDOFF_OUT)/nlc_tile/,nlc_tile.gds nlc_tile.v nlc_tile_SS.spef nlc_tile_TT.spef nlc_tile_FF.spef \
  nlc_tile_func.sdc nlc_tile_shift.sdc $(HANDOFF_VIEWS_nlc_tile) $(HANDOFF_SLICES))
HANDOFF_FILES_nlc_top = $(addprefix $(HANDOFF_OUT)/nlc_top/,nlc_top.gds nlc_top.v nlc_top_SS.spef nlc_top_TT.spef nlc_top_FF.spef \
  nlc_top_func.sdc nlc_top_shift.sdc $(HANDOFF_VIEWS_nlc_top))

.PHONY: handoff handoff-tile handoff-top top-views

handoff-tile: $(HANDOFF_FILES_nlc_tile)
	ls -l $(HANDOFF_OUT)/nlc_tile

# The top's own views, each corner in a session of its own
top-views: $(addprefix $(TOP_VIEWS_OUT)/,$(HANDOFF_VIEWS_nlc_top))

handoff-top: $(HANDOFF_FILES_nlc_top)
	ls -l $(HANDOFF_OUT)/nlc_top

handoff: handoff-tile handoff-top

# Checks
# The chip closes its timing on the views, so the wrapper's worst slack may
# not exceed sign-off's at any port, port group, corner or mode. It may fall
# short of sign-off's by HANDOFF_PESSIMISTIC, or by the most that
# HANDOFF_LISTED gives for a port group as mode/corner/check/group/ps, each
# an error that the integration notes list. In shift, the view's setup arc of
# scan_en ends at the top's pin, where sign-off times the path on into
# u_tile_7's pin. In func, the top's views keep the scan_in arcs of shift,
# since a timing model holds no logic for scan_en to gate, while sign-off
# times no path from scan_in there.
HANDOFF_OPTIMISTIC ?= 0
HANDOFF_PESSIMISTIC ?= 10
HANDOFF_LISTED ?= shift/SS/setup/scan_en/18 shift/FF/setup/scan_en/14 \
  func/SS/setup/scan_in/wrapper func/SS/hold/scan_in/wrapper func/FF/setup/scan_in/wrapper func/FF/hold/scan_in/wrapper
HANDOFF_CHECK_OUT = $(HANDOFF_OUT)/check
HANDOFF_STA = sta -no_init -exit
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS = $(foreach vt,L R SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SIGNOFF = $(ROOT)/build/signoff/nlc_top/timing

# Each check writes a log, shows its PASS and FAIL lines and fails the target
# on a failed or missing verdict.
# $(1) log name, $(2) command
define handoff_check_run
$(2) > $(HANDOFF_CHECK_OUT)/$(1).log 2>&1 || status=1; \
grep -E '^(PASS|FAIL)' $(HANDOFF_CHECK_OUT)/$(1).log || { echo "FAIL $(1): no verdict in $(HANDOFF_CHECK_OUT)/$(1).log"; status=1; }
endef

# $(1) the settings of one run
handoff_lef_check = env HANDOFF_CHECK=lef HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" \
  $(1) $(HANDOFF_OPENROAD) $(ROOT)/scripts/handoff_check.tcl
handoff_liberty_check = env HANDOFF_CHECK=liberty PLATFORM_DIR=$(HANDOFF_PLATFORM) $(1) $(HANDOFF_STA) $(ROOT)/scripts/handoff_check.tcl
handoff_timing_check = env HANDOFF_CHECK=timing HANDOFF_LEVEL=nlc_top PLATFORM_DIR=$(HANDOFF_PLATFORM) \
  HANDOFF_SPEC_SDC=$(ROOT)/constraints/nlc_top.sdc HANDOFF_SIGNOFF_TOML=$(ROOT)/signoff/nlc_top.toml HANDOFF_BUILD=$(HANDOFF_CHECK_OUT)/wrapper \
  HANDOFF_OPTIMISTIC=$(HANDOFF_OPTIMISTIC) HANDOFF_PESSIMISTIC=$(HANDOFF_PESSIMISTIC) HANDOFF_LISTED="$(HANDOFF_LISTED)" \
  $(1) $(HANDOFF_STA) $(ROOT)/scripts/handoff_check.tcl

.PHONY: handoff-check handoff-check-files handoff-check-lef handoff-check-liberty handoff-check-liberty-tile \
  handoff-check-liberty-top handoff-check-timing handoff-check-gds handoff-check-slices handoff-check-bad

# Every file of the hand-off, present and not empty
handoff-check-files:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@missing=0; for file in $(HANDOFF_FILES_nlc_tile) $(HANDOFF_FILES_nlc_top); do \
	  test -s $$file || { echo "FAIL files: $$file is missing or empty"; missing=$$((missing + 1)); }; \
	done > $(HANDOFF_CHECK_OUT)/files.log; \
	[ $$missing = 0 ] && echo "PASS files: $(words $(HANDOFF_FILES_nlc_tile) $(HANDOFF_FILES_nlc_top)) hand-off files present" >> $(HANDOFF_CHECK_OUT)/files.log; \
	cat $(HANDOFF_CHECK_OUT)/files.log; [ $$missing = 0 ]

# LEF abstract beside the kit's LEF, against the netlist's ports
handoff-check-lef:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@status=0; \
	$(call handoff_check_run,lef_nlc_tile,$(call handoff_lef_check,HANDOFF_LEVEL=nlc_tile HANDOFF_LEF=$(HANDOFF_OUT)/nlc_tile/nlc_tile.lef \
	  HANDOFF_NETLIST=$(HANDOFF_OUT)/nlc_tile/nlc_tile.v)); \
	$(call handoff_check_run,lef_nlc_top,$(call handoff_lef_check,HANDOFF_LEVEL=nlc_top HANDOFF_LEF=$(HANDOFF_OUT)/nlc_top/nlc_top.lef \
	  HANDOFF_NETLIST=$(HANDOFF_OUT)/nlc_top/nlc_top.v HANDOFF_BLOCK_LEFS=$(HANDOFF_OUT)/nlc_tile/nlc_tile.lef)); \
	exit $$status

# Each corner's late and early Liberty with the netlist, the top's with the
# tile's of that corner
handoff-check-liberty: handoff-check-liberty-tile handoff-check-liberty-top

handoff-check-liberty-tile:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@status=0; for corner in SS TT FF; do tag=$$(echo $$corner | tr A-Z a-z); \
	  $(call handoff_check_run,liberty_nlc_tile_$$corner,$(call handoff_liberty_check,HANDOFF_LEVEL=nlc_tile HANDOFF_CORNER=$$corner \
	    HANDOFF_LIB=$(HANDOFF_OUT)/nlc_tile/nlc_tile_$$tag.lib HANDOFF_EARLY_LIB=$(HANDOFF_OUT)/nlc_tile/nlc_tile_$${tag}_early.lib \
	    HANDOFF_NETLIST=$(HANDOFF_OUT)/nlc_tile/nlc_tile.v)); \
	done; exit $$status

handoff-check-liberty-top:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@status=0; for corner in SS TT FF; do tag=$$(echo $$corner | tr A-Z a-z); \
	  $(call handoff_check_run,liberty_nlc_top_$$corner,$(call handoff_liberty_check,HANDOFF_LEVEL=nlc_top HANDOFF_CORNER=$$corner \
	    HANDOFF_LIB=$(HANDOFF_OUT)/nlc_top/nlc_top_$$tag.lib HANDOFF_EARLY_LIB=$(HANDOFF_OUT)/nlc_top/nlc_top_$${tag}_early.lib \
	    HANDOFF_NETLIST=$(HANDOFF_OUT)/nlc_top/nlc_top.v HANDOFF_BLOCK_LIBS=$(HANDOFF_OUT)/nlc_tile/nlc_tile_$$tag.lib)); \
	done; exit $$status

# The top in a wrapper with the port budgets, at SS and FF in both modes,
# against sign-off's own run of the routed top
handoff-check-timing:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@status=0; for mode in func shift; do for corner in SS FF; do tag=$$(echo $$corner | tr A-Z a-z); \
	  $(call handoff_check_run,timing_$${mode}_$$corner,$(call handoff_timing_check,HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    HANDOFF_LIB=$(HANDOFF_OUT)/nlc_top/nlc_top_$$tag.lib HANDOFF_EARLY_LIB=$(HANDOFF_OUT)/nlc_top/nlc_top_$${tag}_early.lib \
	    HANDOFF_CLOCK=$(HANDOFF_OUT)/nlc_top/nlc_top_$${tag}_clock.tcl HANDOFF_SIGNOFF_TSV=$(HANDOFF_SIGNOFF)/$$mode/$$corner/sta.tsv)); \
	done; done; exit $$status

# GDS against the LEF outline, and the tiles inside the top against the netlist
handoff-check-gds:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@status=0; \
	$(call handoff_check_run,gds_nlc_tile,klayout -b -r $(ROOT)/scripts/handoff_gds.py -rd level=nlc_tile \
	  -rd gds=$(HANDOFF_OUT)/nlc_tile/nlc_tile.gds -rd lef=$(HANDOFF_OUT)/nlc_tile/nlc_tile.lef -rd netlist=$(HANDOFF_OUT)/nlc_tile/nlc_tile.v); \
	$(call handoff_check_run,gds_nlc_top,klayout -b -r $(ROOT)/scripts/handoff_gds.py -rd level=nlc_top \
	  -rd gds=$(HANDOFF_OUT)/nlc_top/nlc_top.gds -rd lef=$(HANDOFF_OUT)/nlc_top/nlc_top.lef -rd netlist=$(HANDOFF_OUT)/nlc_top/nlc_top.v \
	  -rd blocks=nlc_tile=$(HANDOFF_OUT)/nlc_tile/nlc_tile.lef); \
	exit $$status

# The hand-off's copy of the slice check, on the routed tile
handoff-check-slices:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@status=0; \
	$(call handoff_check_run,slices,env NLC_DB=$(HANDOFF_DB_nlc_tile) NLC_SLICES=$(HANDOFF_OUT)/nlc_tile/slice_places.txt \
	  $(HANDOFF_OPENROAD) $(HANDOFF_OUT)/nlc_tile/check_slices.tcl); \
	exit $$status

handoff-check:
	rm -rf $(HANDOFF_CHECK_OUT)
	@status=0; $(MAKE) --no-print-directory -k handoff-check-files handoff-check-lef handoff-check-liberty \
	  handoff-check-timing handoff-check-gds handoff-check-slices || status=1; \
	echo "handoff-check: $$(cat $(HANDOFF_CHECK_OUT)/*.log | grep -c '^PASS') passed, $$(cat $(HANDOFF_CHECK_OUT)/*.log | grep -c '^FAIL') failed"; \
	exit $$status

# Broken views, each of which must fail its check: the top's LEF with a pin
# renamed, a missing Liberty, the late view standing in for the early one
# with one output's clock-to-output arc 20 ps later, a cut sign-off report, a
# clock arrival 20 ps late and an early view with one output's
# clock-to-output arc 20 ps late
HANDOFF_BAD = $(HANDOFF_CHECK_OUT)/bad
HANDOFF_BAD_PIN = tx_valid

# awk program that adds raise ps to the clock-to-output delays of output pin
HANDOFF_RAISE_ARC = /^ *pin\(/ { here = index($$0, "pin(\"" pin "\")") > 0 } \
  /^ *timing\(\)/ { clocked = 0 } \
  here && /timing_type : (rising|falling)_edge;/ { clocked = 1 } \
  /^ *cell_(rise|fall)\(/ { table = clocked } \
  /^ *(rise|fall)_transition\(/ { table = 0 } \
  table && /^ *values\("/ { match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); \
    text = ""; for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + raise); \
    $$0 = substr($$0, 1, RSTART) text substr($$0, RSTART + RLENGTH - 1); table = 0 } \
  { print }

handoff-check-bad:
	mkdir -p $(HANDOFF_BAD)
	sed -e 's/^  PIN rx_valid$$/  PIN rx_valix/' -e 's/^  END rx_valid$$/  END rx_valix/' $(HANDOFF_OUT)/nlc_top/nlc_top.lef > $(HANDOFF_BAD)/nlc_top.lef
	grep -q '^  PIN rx_valix$$' $(HANDOFF_BAD)/nlc_top.lef
	! $(call handoff_lef_check,HANDOFF_LEVEL=nlc_top HANDOFF_LEF=$(HANDOFF_BAD)/nlc_top.lef HANDOFF_NETLIST=$(HANDOFF_OUT)/nlc_top/nlc_top.v \
	  HANDOFF_BLOCK_LEFS=$(HANDOFF_OUT)/nlc_tile/nlc_tile.lef) > $(HANDOFF_BAD)/lef.log 2>&1
	grep -q '^FAIL nlc_top pins: .*rx_valix' $(HANDOFF_BAD)/lef.log
	! $(call handoff_liberty_check,HANDOFF_LEVEL=nlc_top HANDOFF_CORNER=SS HANDOFF_LIB=$(HANDOFF_BAD)/nlc_top_ss.lib \
	  HANDOFF_EARLY_LIB=$(HANDOFF_OUT)/nlc_top/nlc_top_ss_early.lib HANDOFF_NETLIST=$(HANDOFF_OUT)/nlc_top/nlc_top.v \
	  HANDOFF_BLOCK_LIBS=$(HANDOFF_OUT)/nlc_tile/nlc_tile_ss.lib) > $(HANDOFF_BAD)/liberty.log 2>&1
	grep -q '^FAIL inputs: HANDOFF_LIB: .* is missing' $(HANDOFF_BAD)/liberty.log
	sed 's/^library (nlc_top_ss) {$$/library (nlc_top_ss_early) {/' $(HANDOFF_OUT)/nlc_top/nlc_top_ss.lib \
	  | awk -v pin=$(HANDOFF_BAD_PIN) -v raise=20 '$(HANDOFF_RAISE_ARC)' > $(HANDOFF_BAD)/nlc_top_ss_late_early.lib
	test $$(diff $(HANDOFF_OUT)/nlc_top/nlc_top_ss.lib $(HANDOFF_BAD)/nlc_top_ss_late_early.lib | grep -c '^>') = 3
	! $(call handoff_liberty_check,HANDOFF_LEVEL=nlc_top HANDOFF_CORNER=SS HANDOFF_LIB=$(HANDOFF_OUT)/nlc_top/nlc_top_ss.lib \
	  HANDOFF_EARLY_LIB=$(HANDOFF_BAD)/nlc_top_ss_late_early.lib HANDOFF_NETLIST=$(HANDOFF_OUT)/nlc_top/nlc_top.v \
	  HANDOFF_BLOCK_LIBS=$(HANDOFF_OUT)/nlc_tile/nlc_tile_ss.lib) > $(HANDOFF_BAD)/order.log 2>&1
	grep -q '^FAIL nlc_top SS early arcs: 2 delay tables later than the late view' $(HANDOFF_BAD)/order.log
	head -n 20000 $(HANDOFF_SIGNOFF)/func/SS/sta.tsv > $(HANDOFF_BAD)/sta.tsv
	! $(call handoff_timing_check,HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_LIB=$(HANDOFF_OUT)/nlc_top/nlc_top_ss.lib \
	  HANDOFF_EARLY_LIB=$(HANDOFF_OUT)/nlc_top/nlc_top_ss_early.lib HANDOFF_CLOCK=$(HANDOFF_OUT)/nlc_top/nlc_top_ss_clock.tcl \
	  HANDOFF_SIGNOFF_TSV=$(HANDOFF_BAD)/sta.tsv HANDOFF_BUILD=$(HANDOFF_BAD)/wrapper) > $(HANDOFF_BAD)/report.log 2>&1
	grep -q '^FAIL timing run: stopped: .* is incomplete' $(HANDOFF_BAD)/report.log
	awk '$$2 == "clock_late" {$$3 += 20} {print}' $(HANDOFF_OUT)/nlc_top/nlc_top_ss_clock.tcl > $(HANDOFF_BAD)/nlc_top_ss_clock.tcl
	! $(call handoff_timing_check,HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_LIB=$(HANDOFF_OUT)/nlc_top/nlc_top_ss.lib \
	  HANDOFF_EARLY_LIB=$(HANDOFF_OUT)/nlc_top/nlc_top_ss_early.lib HANDOFF_CLOCK=$(HANDOFF_BAD)/nlc_top_ss_clock.tcl \
	  HANDOFF_SIGNOFF_TSV=$(HANDOFF_SIGNOFF)/func/SS/sta.tsv HANDOFF_BUILD=$(HANDOFF_BAD)/wrapper) > $(HANDOFF_BAD)/clock.log 2>&1
	grep -q '^FAIL timing func SS setup: ' $(HANDOFF_BAD)/clock.log
	awk -v pin=$(HANDOFF_BAD_PIN) -v raise=20 '$(HANDOFF_RAISE_ARC)' $(HANDOFF_OUT)/nlc_top/nlc_top_ss_early.lib > $(HANDOFF_BAD)/nlc_top_ss_early.lib
	test $$(diff $(HANDOFF_OUT)/nlc_top/nlc_top_ss_early.lib $(HANDOFF_BAD)/nlc_top_ss_early.lib | grep -c '^>') = 2
	! $(call handoff_timing_check,HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_LIB=$(HANDOFF_OUT)/nlc_top/nlc_top_ss.lib \
	  HANDOFF_EARLY_LIB=$(HANDOFF_BAD)/nlc_top_ss_early.lib HANDOFF_CLOCK=$(HANDOFF_OUT)/nlc_top/nlc_top_ss_clock.tcl \
	  HANDOFF_SIGNOFF_TSV=$(HANDOFF_SIGNOFF)/func/SS/sta.tsv HANDOFF_BUILD=$(HANDOFF_BAD)/wrapper) > $(HANDOFF_BAD)/early.log 2>&1
	grep -q '^FAIL timing func SS hold $(HANDOFF_BAD_PIN): .* optimistic by ' $(HANDOFF_BAD)/early.log
	grep -h '^FAIL' $(HANDOFF_BAD)/lef.log $(HANDOFF_BAD)/liberty.log $(HANDOFF_BAD)/order.log $(HANDOFF_BAD)/report.log \
	  $(HANDOFF_BAD)/clock.log $(HANDOFF_BAD)/early.log
	@echo "handoff-check-bad: the LEF, Liberty and wrapper timing checks fail on broken views, as they must"
