# nlc_top constraints (ps, fF)

# The flow reads this file as it is. The sign-off files set sdc_mode to func
# or shift before they source it.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clock
set clk_period 889
if {$sdc_mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Flat timing asks 25 ps of hold at FF on the paths between the levels, and
# the flow's repair keeps 10 ps on every path. Paths into the tiles get the
# rest as hold uncertainty on the tiles' clock pins, 19 ps over the clock's 8:
# 15 ps and 4 ps for the reroute after repair. The tile's views now count
# their checks with the tile's own derates. Before, their hold checks missed
# about 10 ps of the tile's variation, and 15 ps over the clock's
# left the paths 6.7 ps short in flat timing (M3), 23 ps left them 1.3 ps
# short (T12) and at 25.0 ps (T13). Paths out of the
# tiles end at the top's registers, which also take scan hops, so their
# margin is an early derate of the tiles' arcs instead: 0.82 takes 25 ps
# off the fastest clock-to-output at FF (195 ps) and 42 ps at SS.
if {$sdc_mode eq "flow"} {
  set_clock_uncertainty -hold 27 [get_pins u_tile_*/clk]
  set_timing_derate -early -cell_delay 0.82 [get_cells u_tile_*]
}

# Mode
# scan_en is held at 0 in func only. Shift leaves it free, as the flow does: a
# clock gate whose enable or test enable is held at 1 passes no rising edge in
# the timer, so a held scan_en would leave every gated flop's scan hop
# untimed. Free, every gate passes the clock and every path, scan hops
# included, is timed at the shift period, with hold at both corners.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The clock port gets its driver only in the sign-off modes. The flow's
# constraints also write the timing views, where write_timing_model would add
# the driver's delay to every arc.
if {$sdc_mode ne "flow"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk]
}

# Port budgets
# Budgets are wire and register delays outside the block, so the shift mode
# keeps them. Flat timing names the top's reference register in
# port_reference_pin, since there the tiles' flops would move the mean.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pin]} {
  set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}

# Receive bus
set_input_delay {*}$outside -max 400 [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_valid rx_data[*]}]

# Transmit bus
set_output_delay {*}$outside -max 355 [get_ports {tx_valid tx_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid tx_data[*]}]

# Control ring
set ring_inputs [get_ports {ring_req_in_valid ring_req_in_data[*] ring_req_out_ready ring_ret_in_valid ring_ret_in_data[*] ring_ret_out_ready}]
set ring_outputs [get_ports {ring_req_in_ready ring_req_out_valid ring_req_out_data[*] ring_ret_in_ready ring_ret_out_valid ring_ret_out_data[*]}]
set_input_delay {*}$outside -max 445 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 445 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Resets
# rst_n and ring_rst_n are asynchronous and each enters a two-flop
# synchronizer beside the south pins. They get half the period, as the ring's
# ports do, which bounds the wire to the first stage. Metastability is left to
# the synchronizer.
set_input_delay {*}$outside -max 445 [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n ring_rst_n}]

# Scan
# scan_in and scan_out meet the test logic beside the south pins and get half
# the period, as the ring's ports do. scan_en reaches every flop and clock gate
# of the top and of all sixteen tiles, and each tile takes it 450 ps after the
# edge, so the outside gets 200 ps to leave about 250 ps for its distribution.
set_input_delay {*}$outside -max 445 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 200 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan timing in the flow
# The scan ports carry data only in shift, where the period is 10 ns, and the
# sign-off func mode holds scan_en at 0. The flow times them at 889 ps only so
# that repair sees their hold, so their setup gets 11 cycles (9.78 ns, inside
# the shift period) and the hold check stays at the launch edge.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 11 -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path -hold 10 -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path -setup 11 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 10 -to [get_ports {scan_out[*]}]
}
