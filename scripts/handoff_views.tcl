# Hand-off additions to a level's timing views, sourced by
# flow/top/tile_views.tcl once write_timing_model has written lib_file
#
# Each corner gets two views of one cell. The late view, lib_file, holds the
# delays of the latest paths and is read for max delays. The early view,
# _early.lib beside it, holds those of the earliest paths and is read for
# min delays. Both hold the same setup and hold checks.

set clock [lindex [all_clocks] 0]
set clock_port [get_full_name [get_property $clock sources]]
set tag [string tolower $corner_tag]

# Parasitics
# write_timing_model leaves the nets of the output ports with their external
# load alone, without their parasitics, so the SPEF is read again after each
# model.
read_spef $spef_file

# Early views of the hardened blocks, for the min delays
if {[info exists ::env(VIEW_BLOCK_EARLY_LIBS)]} {
  foreach lib $::env(VIEW_BLOCK_EARLY_LIBS) {
    read_liberty -min [string map [list CORNER $tag] $lib]
  }
  sta::delays_invalid
}

# Liberty walking
proc read_lines {file} {
  set in [open $file r]
  set lines [split [read $in] "\n"]
  close $in
  return $lines
}

# Walks a model's lines and hands each timing group, with its pin, to the
# command prefix visit, which returns the lines that replace it. pin_end
# returns the lines added before a pin's closing brace, and cell_start
# those added before the cell. Other lines pass through line_map.
proc walk_model {lines visit {pin_end {}} {cell_start {}} {line_map {}}} {
  set result {}
  set pin ""
  set stack {}
  set group {}
  foreach line $lines {
    set opened [regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> name argument]
    set closed [regexp {^\s*\}\s*$} $line]
    if {[llength $group]} {
      lappend group $line
      if {$opened} {
        lappend stack $name
      } elseif {$closed} {
        set stack [lrange $stack 0 end-1]
        if {[lindex $stack end] ne "timing"} {
          lappend result {*}[{*}$visit $pin $group]
          set group {}
        }
      }
      continue
    }
    if {$opened} {
      if {$name eq "timing"} {
        set group [list $line]
        lappend stack $name
        continue
      }
      if {$name eq "cell" && [llength $cell_start]} {
        lappend result {*}[{*}$cell_start]
      }
      if {$name eq "pin"} {
        set pin [string trim $argument {"}]
      }
      lappend stack $name
    } elseif {$closed} {
      if {[lindex $stack end] eq "pin" && [llength $pin_end]} {
        lappend result {*}[{*}$pin_end $pin]
      }
      set stack [lrange $stack 0 end-1]
    }
    lappend result {*}[expr {[llength $line_map] ? [{*}$line_map $line] : [list $line]}]
  }
  return $result
}

proc group_attribute {group name} {
  foreach line $group {
    if {[regexp "^\\s*$name\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $line -> value]} {
      return $value
    }
  }
  return ""
}

# Values of a group's tables as {table values line_index axis}
proc group_tables {group} {
  set tables {}
  set table ""
  set axis {}
  set index 0
  foreach line $group {
    if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{\s*$} $line -> name] && $name ne "timing"} {
      set table $name
      set axis {}
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\);\s*$} $line -> values]} {
      set axis [split [string map {" " ""} $values] ,]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\);\s*$} $line -> values]} {
      lappend tables [list $table [split [string map {" " ""} $values] ,] $index $axis]
      set table ""
    }
    incr index
  }
  return $tables
}

# A load table's value at load, straight between and beyond its points, as
# the timer reads it
proc table_value {axis values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $axis $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc set_values {group index values} {
  regexp {^(\s*values\(")[^"]+("\);\s*)$} [lindex $group $index] -> head tail
  return [lreplace $group $index $index "$head[join [lmap value $values { format %.5f $value }] ,]$tail"]
}

# Checks and input-to-output arcs of the model
proc note_group {pin group} {
  global model_arcs model_checks
  set type [group_attribute $group timing_type]
  if {$type eq "combinational"} {
    dict set model_arcs [list $pin [group_attribute $group related_pin] $type] 1
  } elseif {[regexp {^(setup|hold)_} $type -> kind]} {
    foreach table [group_tables $group] {
      lassign $table name values
      if {[regexp {^(rise|fall)_constraint$} $name -> edge]} {
        dict set model_checks [list $pin [expr {$kind eq "setup" ? "max" : "min"}] $edge] [lindex $values 0]
      }
    }
  }
  return {}
}

set lines [read_lines $lib_file]
set model_arcs {}
set model_checks {}
walk_model $lines note_group

# Port drivers
# The views count from the level's pins, and the integrating level counts
# the delay of its own cell that drives each input and clk. The views take
# the slew of the SDC's driving cell at every input and at clk, which is what
# sign-off gives them, and leave out the delay that a timer gives that cell
# at each pin of the view. OpenSTA puts a driving cell's delay on the wires
# from the port, where the view's pin capacitance has none, so that delay is
# taken from a second timer that drives the model's pins.
set driver_cells [lsort -unique [lmap line $drivers { lindex [regexp -inline {\-lib_cell\s+(\S+)} $line] 1 }]]
if {[llength $driver_cells] != 1 || [lindex $driver_cells 0] eq ""} {
  error "the level's SDC gives [llength $driver_cells] input driving cells, not one: $drivers"
}
set driver_cell [lindex $driver_cells 0]
set driver_lib [get_property [[lindex [get_lib_cells */$driver_cell] 0] liberty_library] filename]

# Pin drives, {port side edge} and, derated, {port side edge derated}
set model_cell [[sta::find_liberty ${design}_$tag] find_liberty_cell $design]
set declarations {}
set connections {}
set names {}
set iterator [$model_cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd] || [sta::liberty_port_direction $port] ne "input"} {
    continue
  }
  set name [$port name]
  set range ""
  if {[$port is_bus]} {
    regexp {^(.*)\[(-?\d+):(-?\d+)\]$} [$port bus_name] -> name from to
    set range "\[$from:$to\] "
  }
  lappend names $name
  lappend declarations "  input $range$name;"
  lappend connections "    .$name\($name\)"
}
$iterator finish
set drive_dir [file join $views_dir ${design}_${tag}_drive]
file mkdir $drive_dir
set out [open $drive_dir/drive.v w]
puts $out "// generated by scripts/handoff_views.tcl: the model's inputs, each driven by $driver_cell"
puts $out "module drive ([join $names ", "]);\n[join $declarations "\n"]\n  $design u_model (\n[join $connections ",\n"]\n  );\nendmodule"
close $out
set out [open $drive_dir/drive.tcl w]
puts $out "# generated by scripts/handoff_views.tcl: delay of $driver_cell at each input pin of [file tail $lib_file]"
puts $out [list read_liberty $driver_lib]
puts $out [list read_liberty $lib_file]
puts $out [list read_verilog $drive_dir/drive.v]
puts $out "link_design drive"
puts $out "create_clock -name drive -period 1000 \[get_ports $clock_port\]"
puts $out "set_propagated_clock \[all_clocks\]"
puts $out "set_input_delay 0 \[all_inputs -no_clocks\]"
puts $out "set_driving_cell -lib_cell $driver_cell \[all_inputs\]"
# The drive clock falls at 500 ps.
puts $out {proc drives {label} {
  sta::find_timing
  foreach pin [get_pins u_model/*] {
    if {[get_property $pin direction] ne "input" || [$pin net] eq "NULL"} continue
    foreach side {min max} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {[get_property $pin is_clock] && $edge eq "fall"} {
          set arrival [expr {$arrival - 500}]
        }
        puts "drive [get_property $pin lib_pin_name] $side $edge $label $arrival"
      }
    }
  }
}}
puts $out "drives nominal"
puts $out [join $derates "\n"]
puts $out "drives derated"
close $out
set pin_drive {}
foreach line [split [exec sta -no_init -exit $drive_dir/drive.tcl 2>@1] "\n"] {
  if {[regexp {^drive (\S+) (min|max) (rise|fall) (nominal|derated) (\S+)$} $line -> name side edge label value]} {
    dict set pin_drive [list $name $side $edge {*}[expr {$label eq "derated" ? "derated" : ""}]] $value
  }
}
file delete -force $drive_dir
foreach port [all_inputs] {
  if {![dict exists $pin_drive [list [get_full_name $port] max rise derated]]} {
    error "no drive found at the model's pin [get_full_name $port]"
  }
}

# Delay of the driving cell at the pin where a path from an input starts,
# and at clk
proc path_drive {end {derated ""}} {
  set start [get_full_name [get_property $end startpoint]]
  set edge [expr {[[lindex [get_property $end points] 0] edge] eq "^" ? "rise" : "fall"}]
  return [dict get $::pin_drive [list $start [$end min_max] $edge {*}$derated]]
}

proc clock_drive {side edge {derated ""}} {
  return [dict get $::pin_drive [list $::clock_port $side $edge {*}$derated]]
}

# Input checks
# Each check is counted as the model writer counts it, from the worst path
# of each input and edge to a register. Counted from the pins, the drive of
# each input and of clk is taken off, derated or not.
proc input_margins {{from_pins 0} {derated ""}} {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay min_max \
                  -group_path_count 10000000 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_output_delay]} {
          continue
        }
        set side [$end min_max]
        set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [[[$end path] start_path] arrival]]}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        if {$from_pins} {
          set arrival [expr {$arrival - [path_drive $end $derated]}]
          set capture_side [expr {$side eq "max" ? "min" : "max"}]
          set capture_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set latency [expr {$latency - [clock_drive $capture_side $capture_edge $derated]}]
        }
        set margin [expr {$side eq "max" ? $arrival - $latency + $check : $latency - $arrival + $check}]
        set key [list $name $side $edge]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
  return $margins
}

# Latest and earliest arrival at each output by output edge, from a clock
# edge or an input, {pin related type edge side}
proc output_arrivals {arrivals_var related type from_pins args} {
  upvar 1 $arrivals_var arrivals
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths {*}$args -${edge}_to [all_outputs] -unconstrained -path_delay $side \
                     -group_path_count 10000000 -endpoint_path_count 1] {
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        if {$from_pins} {
          set arrival [expr {$arrival - [path_drive $end]}]
        }
        dict set arrivals [list [get_full_name [$end pin]] $related $type $edge $side] $arrival
      }
    }
  }
}

# Without derates and drivers, the recounted checks must equal the model's.
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set nominal [input_margins]
set worst 0.0
dict for {key value} $model_checks {
  if {![dict exists $nominal $key]} {
    error "the model has a $key check that no path gives"
  }
  set worst [expr {max($worst, abs($value - [dict get $nominal $key]))}]
}
puts "view checks: [dict size $model_checks] model checks, recounted within [format %.4f $worst] ps"
if {$worst > 0.01} {
  error "recounted checks are [format %.4f $worst] ps off the model's"
}

# Inputs that the model gives input-to-output arcs
set comb_inputs [lsort -unique [lmap key [dict keys $model_arcs] { lindex $key 1 }]]

# Drivers at every input and at clk
foreach line $drivers {
  eval $line
}
set_driving_cell -lib_cell $driver_cell [get_ports $clock_port]

# Clock-to-output arcs of every output
# write_timing_model loses the clock-to-output arc of an output that an input
# also reaches, such as a scan_out behind its scan_en gate, since its pass
# from the inputs clears that output's arrivals. A second model with the
# inputs cut holds every such arc, and both views take their clock-to-output
# and clock tree arcs from it, written with the slew of the driver at clk.
set_disable_timing [all_inputs -no_clocks]
set clocked_file $lib_file.clocked
write_timing_model -library_name ${design}_clocked $clocked_file
read_spef $spef_file

# Early and late arrivals at the outputs, from each clock edge or input and
# by output edge, at the loads of the SDC
set arrivals {}
output_arrivals arrivals $clock_port rising_edge 0 -rise_from $clock
output_arrivals arrivals $clock_port falling_edge 0 -fall_from $clock
unset_disable_timing [all_inputs -no_clocks]
foreach input $comb_inputs {
  output_arrivals arrivals $input combinational 1 -from [get_ports $input]
}

set clocked_lines [read_lines $clocked_file]
file delete $clocked_file

# Clocked and clock tree groups of the second model by pin, with its table
# templates renamed after the first model's
set first_templates [llength [lsearch -all -regexp $lines {^\s*lu_table_template\(}]]
proc rename_templates {line} {
  if {[regexp {^(.*\()template_(\d+)(\).*)$} $line -> head number tail]} {
    return "${head}template_[expr {$number + $::first_templates}]$tail"
  }
  return $line
}

set second_types {rising_edge falling_edge min_clock_tree_path max_clock_tree_path}
proc keep_clocked {pin group} {
  global clocked_groups second_types
  if {[group_attribute $group timing_type] in $second_types} {
    dict lappend clocked_groups $pin [lmap line $group { rename_templates $line }]
  }
  return {}
}

set clocked_groups {}
walk_model $clocked_lines keep_clocked
set clocked_templates {}
set in_template 0
foreach line $clocked_lines {
  if {[regexp {^\s*lu_table_template\(} $line]} {
    set in_template 1
  }
  if {$in_template} {
    lappend clocked_templates [rename_templates $line]
    set in_template [expr {![regexp {^\s*\}\s*$} $line]}]
  }
}
foreach pin [dict keys $clocked_groups] {
  foreach group [dict get $clocked_groups $pin] {
    dict set model_arcs [list $pin [group_attribute $group related_pin] [group_attribute $group timing_type]] 1
  }
}

# Every output that a path reaches must have its arc in the views.
foreach key [dict keys $arrivals] {
  lassign $key pin related type edge side
  if {![dict exists $model_arcs [list $pin $related $type]]} {
    error "$pin has arrivals from $related ($type) and no arc in the model"
  }
  if {![dict exists $arrivals [list $pin $related $type $edge [expr {$side eq "max" ? "min" : "max"}]]]} {
    error "$pin has a $side arrival from $related ($type, $edge) and no other"
  }
}

# Checks with derates
# write_timing_model sets the derates aside, so its setup and hold arcs miss
# the on-chip variation of the level's data and clock paths, and a timer
# outside cannot add it, since a cell derate reaches delay arcs and not
# checks. Each check is counted again with the SDC's derates and written
# into the Liberty. The delay arcs stay nominal and take the integrating
# level's cell derate.
foreach line $derates {
  eval $line
}
set derated [input_margins 1 derated]

# Supply pins
# write_timing_model makes the supply ports plain inputs, which no netlist
# connects.
set supplies {}
foreach term [$block getBTerms] {
  switch -- [$term getSigType] {
    POWER { dict set supplies [$term getName] primary_power }
    GROUND { dict set supplies [$term getName] primary_ground }
  }
}

# Views
# view is late or early. Each timing group gets the derated checks and the
# clocked groups come from the second model. A delay table keeps its slope
# and is moved to meet, at the output's load in the SDC, the arrival that
# this session finds there, the latest in the late view and the earliest in
# the early one, with the drivers' delays left out.

# Output loads
# The integrating level loads an output with the pin's own capacitance as
# well.
set pin_capacitance {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*(bus|pg_pin|cell)\s*\(} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set pin_capacitance $pin $value
    set pin ""
  }
}

proc output_load {pin} {
  set port [get_ports $pin]
  return [expr {[dict get $::pin_capacitance $pin]
                + [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]}]
}

proc view_group {view pin group} {
  global derated arrivals
  set type [group_attribute $group timing_type]
  set related [group_attribute $group related_pin]
  foreach table [group_tables $group] {
    lassign $table name values index axis
    if {[regexp {^(setup|hold)_} $type -> kind] && [regexp {^(rise|fall)_constraint$} $name -> edge]} {
      set key [list $pin [expr {$kind eq "setup" ? "max" : "min"}] $edge]
      if {![dict exists $derated $key]} {
        error "no margin counted for the model's $kind check of $pin ($edge)"
      }
      set group [set_values $group $index [list [dict get $derated $key]]]
    }
    if {![regexp {^cell_(rise|fall)$} $name -> edge]} {
      continue
    }
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      set clock_edge [expr {[group_attribute $group timing_sense] eq "negative_unate" ? [dict get {rise fall fall rise} $edge] : $edge}]
      set side [string range $type 0 2]
      set group [set_values $group $index [lmap value $values { expr {$value - [clock_drive $side $clock_edge]} }]]
    } elseif {$type in {rising_edge falling_edge combinational}} {
      set side [expr {$view eq "late" ? "max" : "min"}]
      set key [list $pin $related $type $edge $side]
      if {![dict exists $arrivals $key]} {
        error "no $side arrival found for the $type arc from $related to $pin ($edge)"
      }
      set target [dict get $arrivals $key]
      if {$type ne "combinational"} {
        set target [expr {$target - [clock_drive $side [dict get {rising_edge rise falling_edge fall} $type]]}]
      }
      set base [table_value $axis $values [output_load $pin]]
      set group [set_values $group $index [lmap value $values { expr {$value + $target - $base} }]]
    }
  }
  return [list {*}$group]
}

proc first_model_group {view pin group} {
  if {[group_attribute $group timing_type] in $::second_types} {
    return {}
  }
  return [view_group $view $pin $group]
}

proc second_model_groups {view pin} {
  global clocked_groups
  set result {}
  if {[dict exists $clocked_groups $pin]} {
    foreach group [dict get $clocked_groups $pin] {
      lappend result {*}[view_group $view $pin $group]
    }
  }
  return $result
}

proc view_line {view line} {
  global design tag supplies
  set notes {
    late "the late view, read for max delays. Delays are nominal and of the latest path to each output"
    early "the early view, read for min delays. Delays are nominal and of the earliest path to each output"
  }
  if {[regexp {^(\s*library\s*\()[^)]+(\).*)$} $line -> head tail]} {
    return [list "$head${design}_$tag[expr {$view eq "early" ? "_early" : ""}]$tail"]
  }
  if {[regexp {^(\s*comment\s*:\s*)"";} $line -> head]} {
    return [list "$head\"generated by flow/top/tile_views.tcl and scripts/handoff_views.tcl: [dict get $notes $view].\
      Setup and hold include the derates and input slews of the level's SDC, and every input and clk has the slew of its driving cell\";"]
  }
  if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage]} {
    set result [list $line]
    dict for {name type} $supplies {
      lappend result "${indent}voltage_map($name, [expr {$type eq "primary_power" ? $voltage : 0}]);"
    }
    return $result
  }
  return [list $line]
}

# Supply pins become pg_pins.
proc supply_pins {lines} {
  global supplies
  set result {}
  set skip 0
  foreach line $lines {
    if {$skip} {
      incr skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin] && [dict exists $supplies $pin]} {
      lappend result "${indent}pg_pin(\"$pin\") \{" "$indent  pg_type : [dict get $supplies $pin];" \
        "$indent  voltage_name : \"$pin\";" "$indent\}"
      set skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    lappend result $line
  }
  return $result
}

foreach view {late early} {
  set view_lines [walk_model $lines [list first_model_group $view] [list second_model_groups $view] \
                    [list set ::clocked_templates] [list view_line $view]]
  set view_file [expr {$view eq "late" ? $lib_file : "$views_dir/${design}_${tag}_early.lib"}]
  set out [open $view_file.handoff w]
  puts -nonewline $out [join [supply_pins $view_lines] "\n"]
  close $out
  file rename -force $view_file.handoff $view_file
}
set gaps [lmap {key value} $arrivals {
  if {[lindex $key 4] ne "max"} continue
  expr {$value - [dict get $arrivals [lreplace $key 4 4 min]]}
}]
puts "view arcs: [dict size $clocked_groups] pins with clock arcs, [llength $comb_inputs] inputs with input-to-output arcs,\
  early up to [format %.1f [tcl::mathfunc::max 0 {*}$gaps]] ps before late"
puts "view drivers: the slew of $driver_cell at every input and at $clock_port, its delay left out\
  ([format %.2f [clock_drive max rise]] ps at a rising $clock_port)"
puts "view supplies: [dict keys $supplies] as pg_pin"

# Clock arrival for the port budgets
# The budgets count from the mean clock arrival at the level's registers.
# The register nearest the mean and its early and late arrival at this
# corner, with the derates and less the driver's delay at clk, are written
# beside the Liberty.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set reference [lindex [at_mean_arrival $clock] end]
set arrival_file $views_dir/${design}_${tag}_clock.tcl
set mean_drive [expr {([clock_drive min rise derated] + [clock_drive max rise derated]) / 2}]
set out [open $arrival_file w]
puts $out "# generated by flow/top/tile_views.tcl and scripts/handoff_views.tcl: clock arrival inside $design at $corner_tag (ps after the edge at [get_full_name $clock])"
puts $out [list set clock_reference [get_full_name $reference]]
puts $out [list set clock_mean [format %.3f [expr {[mean_clock_arrival $clock] - $mean_drive}]]]
puts $out [list set clock_early [format %.3f [expr {[get_property $reference arrival_min_rise] - [clock_drive min rise derated]}]]]
puts $out [list set clock_late [format %.3f [expr {[get_property $reference arrival_max_rise] - [clock_drive max rise derated]}]]]
close $out
puts "view clock: [string map {\n { | }} [string trim [exec cat $arrival_file]]]"
