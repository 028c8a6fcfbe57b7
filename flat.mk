# Flat timing of nlc_top with its sixteen tiles, from the repository root
#   make flat-timing                          func, shift and scan_free at SS and FF
#   make flat-scan_free-ff                    one mode at one corner (flat-MODE-CORNER)
#   make flat-bad                             the run fails on broken inputs, as it must
# FLAT_TILE_DB and FLAT_TOP_DB name the databases (6_final by default). Sign-off's
# final netlists and SPEF are read instead when they exist. FLAT_ESTIMATED_SPEF=1
# reads placement estimates of the parasitics, written from the databases.
# The port budgets count from the register that a session of the top alone
# picks; FLAT_PORT_REFERENCE=flat lets the flat session pick it over all
# registers instead, for comparison.

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLAT_OUT := $(FLAT_ROOT)/build/flat
FLAT_THREADS ?= 3
FLAT_MODES := func shift scan_free
FLAT_CORNERS := ss ff
FLAT_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# Netlists
FLAT_TILE_DB ?= $(FLAT_ROOT)/build/nlc_tile/results/asap7/nlc_tile/base/6_final.odb
FLAT_TOP_DB ?= $(FLAT_ROOT)/build/nlc_top/results/asap7/nlc_top/eco/6_final.odb
FLAT_TILE_LIB ?= $(FLAT_ROOT)/build/nlc_tile/views/nlc_tile_ss.lib
FLAT_TILE_SIGNOFF ?= $(FLAT_ROOT)/build/signoff/nlc_tile
FLAT_TOP_SIGNOFF ?= $(FLAT_ROOT)/build/signoff/nlc_top
FLAT_TILE_STAGE = $(basename $(notdir $(FLAT_TILE_DB)))
FLAT_TOP_STAGE = $(basename $(notdir $(FLAT_TOP_DB)))
FLAT_TILE_NETLIST ?= $(or $(wildcard $(FLAT_TILE_SIGNOFF)/layout/final.v),$(FLAT_OUT)/nlc_tile_$(FLAT_TILE_STAGE).v)
FLAT_TOP_NETLIST ?= $(or $(wildcard $(FLAT_TOP_SIGNOFF)/layout/final.v),$(FLAT_OUT)/nlc_top_$(FLAT_TOP_STAGE).v)

# Parasitics, by corner (SS or FF)
FLAT_ESTIMATED_SPEF ?= 0
ifeq ($(FLAT_ESTIMATED_SPEF),1)
FLAT_SPEF_FILES := $(FLAT_OUT)/nlc_tile_$(FLAT_TILE_STAGE).spef $(FLAT_OUT)/nlc_top_$(FLAT_TOP_STAGE).spef
flat_spef = NLC_TILE_SPEF=$(word 1,$(FLAT_SPEF_FILES)) NLC_TOP_SPEF=$(word 2,$(FLAT_SPEF_FILES)) NLC_SPEF_ESTIMATED=1
else
FLAT_SPEF_FILES :=
flat_spef = $(if $(and $(wildcard $(FLAT_TILE_SIGNOFF)/parasitics/$(1).spef),$(wildcard $(FLAT_TOP_SIGNOFF)/parasitics/$(1).spef)),\
  NLC_TILE_SPEF=$(FLAT_TILE_SIGNOFF)/parasitics/$(1).spef NLC_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$(1).spef)
endif

# Before its clock tree the top is timed with an ideal clock; balanced puts
# its registers at the tiles' mean latency instead.
FLAT_TOP_CLOCK ?= $(if $(filter 1_% 2_% 3_%,$(if $(wildcard $(FLAT_TOP_SIGNOFF)/layout/final.v),6_final,$(FLAT_TOP_STAGE))),ideal,tree)
FLAT_LOGS = $(FLAT_OUT)/$(FLAT_TOP_CLOCK)$(if $(filter 1,$(FLAT_ESTIMATED_SPEF)),_estimated_spef)

# Physical-only cells have no Liberty, so they stay out of the netlists.
FLAT_PHYSICAL = {TAPCELL* FILLER* DECAP*}

$(FLAT_OUT)/nlc_tile_%.v: $(FLAT_TILE_DB)
	mkdir -p $(FLAT_OUT)
	printf '%s\n' 'read_db $(abspath $<)' 'write_verilog -remove_cells $(FLAT_PHYSICAL) $@' > $(FLAT_OUT)/write_tile.tcl
	openroad -exit -no_init -threads 1 $(FLAT_OUT)/write_tile.tcl > $(FLAT_OUT)/write_tile.log 2>&1 || { tail -5 $(FLAT_OUT)/write_tile.log; exit 1; }
	test -s $@

# The tile's Liberty view gives the buses of its pins, which the top's
# database lacks.
$(FLAT_OUT)/nlc_top_%.v: $(FLAT_TOP_DB) $(FLAT_TILE_LIB)
	mkdir -p $(FLAT_OUT)
	printf '%s\n' 'read_liberty $(FLAT_TILE_LIB)' 'read_db $(abspath $<)' 'write_verilog -remove_cells $(FLAT_PHYSICAL) $@' > $(FLAT_OUT)/write_top.tcl
	openroad -exit -no_init -threads 1 $(FLAT_OUT)/write_top.tcl > $(FLAT_OUT)/write_top.log 2>&1 || { tail -5 $(FLAT_OUT)/write_top.log; exit 1; }
	test -s $@

# Placement estimates with the kit's layer RC, as the flow times before
# routing. Liberty is read only for its units.
flat_estimate = printf '%s\n' 'foreach lib [glob $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*] { read_liberty $$lib }' \
  $(2) 'read_db $(abspath $(1))' 'source $(FLAT_PLATFORM)/setRC.tcl' 'estimate_parasitics -placement -spef_file $(3)'

$(FLAT_OUT)/nlc_tile_%.spef: $(FLAT_TILE_DB)
	mkdir -p $(FLAT_OUT)
	$(call flat_estimate,$<,,$@) > $(FLAT_OUT)/estimate_tile.tcl
	openroad -exit -no_init -threads 1 $(FLAT_OUT)/estimate_tile.tcl > $(FLAT_OUT)/estimate_tile.log 2>&1 || { tail -5 $(FLAT_OUT)/estimate_tile.log; exit 1; }
	test -s $@

$(FLAT_OUT)/nlc_top_%.spef: $(FLAT_TOP_DB) $(FLAT_TILE_LIB)
	mkdir -p $(FLAT_OUT)
	$(call flat_estimate,$<,'read_liberty $(FLAT_TILE_LIB)',$@) > $(FLAT_OUT)/estimate_top.tcl
	openroad -exit -no_init -threads 1 $(FLAT_OUT)/estimate_top.tcl > $(FLAT_OUT)/estimate_top.log 2>&1 || { tail -5 $(FLAT_OUT)/estimate_top.log; exit 1; }
	test -s $@

# Port budgets' reference register: mode, corner, then the case's path
# without its ending. The top is read from its database, as sign-off reads
# it, so that the tiles are macros and their clock pins no registers.
FLAT_PORT_REFERENCE ?= top
ifeq ($(filter top flat,$(FLAT_PORT_REFERENCE)),)
$(error FLAT_PORT_REFERENCE is '$(FLAT_PORT_REFERENCE)', not top or flat)
endif
FLAT_TOP_LAYOUT ?= $(or $(wildcard $(FLAT_TOP_SIGNOFF)/layout/final.odb),$(FLAT_TOP_DB))
FLAT_TILE_VIEWS ?= $(FLAT_ROOT)/build/nlc_tile/views
flat_referenced = $(and $(filter top,$(FLAT_PORT_REFERENCE)),$(filter tree,$(FLAT_TOP_CLOCK)))
flat_reference = NLC_MODE=$(1) NLC_CORNER=$(2) NLC_TOP_LAYOUT=$(FLAT_TOP_LAYOUT) NLC_TILE_LIB=$(FLAT_TILE_VIEWS)/nlc_tile_$(2).lib \
  $(call flat_spef,$(if $(filter ss,$(2)),SS,FF)) NLC_PORT_REFERENCE=$(3).reference \
  openroad -no_init -no_splash -exit -threads $(FLAT_THREADS) $(FLAT_ROOT)/scripts/port_reference.tcl > $(3)-reference.log 2>&1 \
  && grep -qE '^1 passed, 0 failed$$' $(3)-reference.log && test -s $(3).reference

# One session: mode, corner, log, then any extra settings
flat_session = NLC_MODE=$(1) NLC_CORNER=$(2) NLC_TOP_CLOCK=$(FLAT_TOP_CLOCK) NLC_THREADS=$(FLAT_THREADS) \
  NLC_TILE_NETLIST=$(FLAT_TILE_NETLIST) NLC_TOP_NETLIST=$(FLAT_TOP_NETLIST) $(call flat_spef,$(if $(filter ss,$(2)),SS,FF)) $(4) \
  sta -no_init -no_splash -exit $(FLAT_ROOT)/scripts/flat_timing.tcl > $(3) 2>&1
flat_results = grep -E '^(PASS|FAIL|info|estimate|[0-9]+ passed)' $(1)

FLAT_CASES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))
.PHONY: flat-netlists flat-timing flat-bad $(FLAT_CASES)

flat-netlists: $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_SPEF_FILES)

# OpenSTA can end without an error code, so a run passes only on its own
# closing line. Before the top's tree there is no register to name, and the
# budgets count from the clock's edge.
$(FLAT_CASES): flat-%: flat-netlists
	mkdir -p $(FLAT_LOGS)
	rm -f $(FLAT_LOGS)/$*.log $(FLAT_LOGS)/$*.reference
	$(if $(flat_referenced),$(call flat_reference,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_LOGS)/$*) \
	  || { tail -5 $(FLAT_LOGS)/$*-reference.log; exit 1; })
	-$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_LOGS)/$*.log,\
	  $(if $(flat_referenced),NLC_PORT_REFERENCE_PIN="$$(cat $(FLAT_LOGS)/$*.reference)"))
	$(call flat_results,$(FLAT_LOGS)/$*.log)
	grep -qE '^[0-9]+ passed, 0 failed$$' $(FLAT_LOGS)/$*.log

flat-timing: flat-netlists
	-$(MAKE) --no-print-directory -f $(FLAT_ROOT)/flat.mk -k $(FLAT_CASES)
	@for case in $(FLAT_CASES:flat-%=%); do \
	  printf '%-14s %s\n' $$case "$$(tail -1 $(FLAT_LOGS)/$$case.log)"; \
	done
	@for case in $(FLAT_CASES:flat-%=%); do \
	  grep -qE '^[0-9]+ passed, 0 failed$$' $(FLAT_LOGS)/$$case.log || { echo "flat-timing: $$case failed"; exit 1; }; \
	done

# Broken inputs: a missing netlist, a tile netlist whose module has another
# name, a scan flop with its clock pin cut off in a copy of the tile's
# netlist, a boundary hold margin of 1000 ps, and a copy of the top's
# netlist whose first scan_out gate is an OR, which passes the tile's
# scan_out in func, and a port budgets' reference pin that matches nothing.
# Before the top's tree the ideal clock fails the boundary hold already, so
# these runs are timed balanced.
FLAT_BAD := $(FLAT_OUT)/bad
flat-bad: FLAT_TOP_CLOCK := $(patsubst ideal,balanced,$(FLAT_TOP_CLOCK))
flat-bad: flat-netlists
	mkdir -p $(FLAT_BAD)
	! $(call flat_session,func,ss,$(FLAT_BAD)/missing.log,NLC_TILE_NETLIST=$(FLAT_BAD)/no_such_tile.v)
	grep -q '^FAIL netlist: no tile netlist' $(FLAT_BAD)/missing.log
	sed 's/^module nlc_tile /module nlc_tile_renamed /' $(FLAT_TILE_NETLIST) > $(FLAT_BAD)/nlc_tile_renamed.v
	! $(call flat_session,func,ss,$(FLAT_BAD)/link.log,NLC_TILE_NETLIST=$(FLAT_BAD)/nlc_tile_renamed.v)
	grep -q '^FAIL link: nlc_top did not link' $(FLAT_BAD)/link.log
	awk '/^ *SDFH/ {flop = 1} flop && !done && /\.CLK\(/ {sub(/\.CLK\([^)]*\)/, ".CLK()"); done = 1} {print}' \
	  $(FLAT_TILE_NETLIST) > $(FLAT_BAD)/nlc_tile_clock_cut.v
	! $(call flat_session,scan_free,ff,$(FLAT_BAD)/clock_cut.log,NLC_TILE_NETLIST=$(FLAT_BAD)/nlc_tile_clock_cut.v)
	grep -qE '^FAIL scan_clocked/scan_free/ff: [0-9]+ of [0-9]+ scan flops clocked' $(FLAT_BAD)/clock_cut.log
	! $(call flat_session,func,ff,$(FLAT_BAD)/margin.log,NLC_BOUNDARY_MARGIN=1000)
	grep -q '^FAIL boundary/spine_to_tile/func/ff: .* below 1000 ps' $(FLAT_BAD)/margin.log
	sed -E 's/^( *)AND2x2_ASAP7_75t_([A-Z]+) (scan_out_gate0 )/\1OR2x2_ASAP7_75t_\2 \3/' $(FLAT_TOP_NETLIST) > $(FLAT_BAD)/nlc_top_gate_open.v
	grep -qE '^ *OR2x2_ASAP7_75t_[A-Z]+ scan_out_gate0 ' $(FLAT_BAD)/nlc_top_gate_open.v
	! $(call flat_session,func,ff,$(FLAT_BAD)/gate_open.log,NLC_TOP_NETLIST=$(FLAT_BAD)/nlc_top_gate_open.v)
	grep -q '^FAIL boundary/scan_out_of_tile/func/ff: timed paths with scan_en held 0' $(FLAT_BAD)/gate_open.log
	sed -E 's/^( *)AND2x2_ASAP7_75t_([A-Z]+) (scan_in_gate0 )/\1OR2x2_ASAP7_75t_\2 \3/' $(FLAT_TOP_NETLIST) > $(FLAT_BAD)/nlc_top_in_gate_open.v
	grep -qE '^ *OR2x2_ASAP7_75t_[A-Z]+ scan_in_gate0 ' $(FLAT_BAD)/nlc_top_in_gate_open.v
	! $(call flat_session,func,ff,$(FLAT_BAD)/in_gate_open.log,NLC_TOP_NETLIST=$(FLAT_BAD)/nlc_top_in_gate_open.v)
	grep -q '^FAIL scan_in_gated/func/ff: timed paths from scan_in with scan_en held 0' $(FLAT_BAD)/in_gate_open.log
	! $(call flat_session,func,ss,$(FLAT_BAD)/reference.log,NLC_PORT_REFERENCE_PIN=u_no_such_register/CLK)
	grep -q "^FAIL port_reference: NLC_PORT_REFERENCE_PIN 'u_no_such_register/CLK' matches no pin" $(FLAT_BAD)/reference.log
	grep -h -E '^(FAIL|[0-9]+ passed)' $(FLAT_BAD)/missing.log $(FLAT_BAD)/link.log $(FLAT_BAD)/clock_cut.log $(FLAT_BAD)/margin.log \
	  $(FLAT_BAD)/gate_open.log $(FLAT_BAD)/in_gate_open.log $(FLAT_BAD)/reference.log
	@echo "flat-bad: the flat run fails on a missing netlist, a failed link, an unclocked scan flop, a 1000 ps boundary margin, a scan_out or scan_in gate that passes scan data in func and a reference pin that matches nothing, as it must"
