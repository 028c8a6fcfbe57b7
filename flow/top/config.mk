# nlc_top on ASAP7, for OpenROAD-flow-scripts

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
NLC_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = nlc_top
export DESIGN_NICKNAME = nlc_top

# Tile views
TILE_VIEWS ?= $(NLC_ROOT)/build/nlc_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/nlc_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/nlc_tile_ss.lib
TILE_GDS ?= $(NLC_ROOT)/build/nlc_tile/results/asap7/nlc_tile/eco/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# Corners
# Synthesis maps at SS. Repair sees SS and FF, each with the tile's view
# of that corner.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/nlc_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/nlc_tile_ff.lib
# LVT comes first, so flops, clock buffers, ties and fill are LVT. SLVT is
# allowed as in the tile: with LVT alone the ring node's path from
# ring_ret_out_ready through the send decision into ring_ret_out_data (444 ps
# after the port's budget, six gates and five buffers) missed setup by
# 37.9 ps at SS in sign-off (run M1), with the top at 0% SLVT against the
# specification's 25% per level.
export ASAP7_USE_VT = LVT SLVT

# The platform sets DONT_USE_CELLS after this file, so the list overrides
# it. DFFHQx4 goes, because it has no scan twin and yosys would map every
# flop to it. SDF* stays usable, so that repair can size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis
export VERILOG_FILES = $(NLC_ROOT)/rtl/nlc_pkg.sv \
  $(sort $(wildcard $(NLC_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(NLC_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang

# The kit's full and half adders make ripple chains that left the decoder
# 300 ps short after placement. Without the map, ABC builds faster logic.
export ADDER_MAP_FILE =

# Each band foot and spine row keeps its hierarchy, so that its cells can be
# found by instance name for the placement regions, and so that synthesis
# does not merge the two bands' equal valid chains into one flop. The front
# end names every instance's module apart.
export SYNTH_KEEP_MODULES = $(foreach band,0 1,nlc_band$$nlc_top.u_band_$(band)) \
  $(foreach lane,0 1 2 3 4 5 6 7,nlc_spine_row$$nlc_top.u_spine_row_$(lane))

TOP_SDC ?= $(NLC_ROOT)/constraints/nlc_top.sdc
export SDC_FILE = $(TOP_SDC)

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(NLC_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/band.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.50
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl

# The placer's congestion estimate counts the tiles, where the top has only
# M7, and spreading cells cannot lower it. The routability passes only cost
# time, so the channels are judged by the global route instead.
export GPL_ROUTABILITY_DRIVEN = 0

# The timing-driven passes buffer nets during global placement, and the
# new buffers, which belong to no region, drift off the band into the
# channels and the die margin (3,500 cells up to 230 um away). Buffering
# is left to repair_design after placement.
export GPL_TIMING_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/refine.tcl

# Clock tree and repair
# The tree is built for the top's registers and clock gates, and each tile
# is then fed from the point of it that clocks the tile's flops with the
# top's (R4).
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/tile_clocks.tcl
export NLC_SDC = $(TOP_SDC)

# Hold repair keeps 10 ps on every path. The paths into the tiles, where
# flat timing asks 25 ps, get the rest as hold uncertainty on the tiles'
# clock pins in the flow's constraints. With 20 ps on every path, T8 held
# 9,415 hold buffers, 2,135 of them on rx_data and 3,691 on scan hops. The
# tree leaves about 5,000 hold misses after it is built, more than the
# resizer's default buffer allowance of 20% of the cells.
export HOLD_SLACK_MARGIN = 10
export NLC_REPAIR_ARGS = -max_buffer_percent 50

# repair_timing left the ring node's hold misses (-62 ps after the tree in
# M1), whose registers' D pins also end the long paths from
# ring_ret_out_ready. The misses that it leaves get BUFx2 delays on the
# cell input nearest the register that keeps 40 ps of setup, usually a mux's
# data input (flow/common/hold_paths.tcl).
export NLC_HOLD_CELL = BUFx2_ASAP7_75t_L

# Routing
# The repair after global routing mends slew, capacitance and hold, and
# leaves setup alone (flow/top/global_route.tcl). In T10 its setup repair
# spent 40 minutes on 20 ring input endpoints, where hold buffers took the
# setup slack, and was stopped.
export SKIP_INCREMENTAL_REPAIR = 0
export NLC_GRT_REPAIR = hold
# The tile's clock reports among its views (make tile-views), whose mean
# latency the tree and the ECO stage add to each tile's clock pin
export NLC_TILE_CLOCK_SLOW ?= $(NLC_ROOT)/build/nlc_tile/views/nlc_tile_clock_slow.rpt
export NLC_TILE_CLOCK_FAST ?= $(NLC_ROOT)/build/nlc_tile/views/nlc_tile_clock_fast.rpt
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
