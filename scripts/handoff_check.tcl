# Hand-off views as chip integration reads them, one part a run (HANDOFF_CHECK
# at the end of the file)

source [file join [file dirname [info script]] verdict.tcl]

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Environment and input files. A missing one fails the check at once.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict inputs 0 "$name is not set"
    finish
  }
  return $::env($name)
}

proc input_file {name} {
  set files [setting $name]
  foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
      verdict inputs 0 "$name: $file is missing or empty"
      finish
    }
  }
  return $files
}

proc kit_libraries {corner_tag} {
  set lib_dir [setting PLATFORM_DIR]/lib/NLDM
  foreach vt {L R SL} {
    foreach lib [list AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
                   INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz \
                   OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
                   SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
                   SEQ_${vt}VT_${corner_tag}_nldm_220123.lib] {
      if {![file readable $lib_dir/asap7sc7p5t_$lib]} {
        verdict inputs 0 "kit library $lib_dir/asap7sc7p5t_$lib is missing"
        finish
      }
      read_liberty $lib_dir/asap7sc7p5t_$lib
    }
  }
}

# Two lists of {name direction}: what only the first has, what only the
# second has, the names whose directions differ and the names given twice
proc compare_ports {first second} {
  set twice {}
  foreach list {first second} {
    set directions($list) {}
    foreach pair [set $list] {
      lassign $pair name direction
      if {[dict exists $directions($list) $name]} {
        lappend twice $name
      }
      dict set directions($list) $name $direction
    }
  }
  set only_first {}
  set only_second {}
  set turned {}
  dict for {name direction} $directions(first) {
    if {![dict exists $directions(second) $name]} {
      lappend only_first $name
    } elseif {[dict get $directions(second) $name] ne $direction} {
      lappend turned "$name ($direction, [dict get $directions(second) $name])"
    }
  }
  dict for {name direction} $directions(second) {
    if {![dict exists $directions(first) $name]} {
      lappend only_second $name
    }
  }
  return [list $only_first $only_second $turned $twice]
}

proc port_fault {label_first label_second difference} {
  lassign $difference only_first only_second turned twice
  set faults {}
  if {[llength $twice]} {
    lappend faults "[llength $twice] given twice ([lrange $twice 0 4])"
  }
  if {[llength $only_first]} {
    lappend faults "[llength $only_first] only in the $label_first ([lrange $only_first 0 4])"
  }
  if {[llength $only_second]} {
    lappend faults "[llength $only_second] only in the $label_second ([lrange $only_second 0 4])"
  }
  if {[llength $turned]} {
    lappend faults "[llength $turned] of other direction ([lrange $turned 0 4])"
  }
  return [join $faults "; "]
}

# LEF abstract
proc check_lef {} {
  set level [setting HANDOFF_LEVEL]
  set tech_lef [input_file HANDOFF_TECH_LEF]
  set cell_lefs [input_file HANDOFF_CELL_LEFS]
  set block_lefs [expr {[info exists ::env(HANDOFF_BLOCK_LEFS)] ? [input_file HANDOFF_BLOCK_LEFS] : {}}]
  set lef [input_file HANDOFF_LEF]
  set netlist [input_file HANDOFF_NETLIST]

  read_lef $tech_lef
  foreach file [concat $cell_lefs $block_lefs] {
    read_lef $file
  }
  read_lef $lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    verdict "$level lef" 0 "$lef defines no macro $level"
    return
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  verdict "$level lef" [expr {[$master getType] eq "BLOCK"}] \
    "macro $level of class [$master getType], [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, loads beside [file tail $tech_lef] and [llength $cell_lefs] cell LEFs"

  read_verilog $netlist
  link_design $level
  set ports {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ports [list [$term getName] [$term getIoType]]
  }

  # Signal pins against the netlist's ports, supply pins apart
  set pins {}
  set supplies {}
  set bare {}
  set routing_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }
  foreach term [$master getMTerms] {
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
          lappend layers [$layer getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    if {[$term getSigType] in {POWER GROUND}} {
      dict set supplies [$term getName] [list [$term getSigType] $layers]
      continue
    }
    lappend pins [list [$term getName] [$term getIoType]]
    if {![llength $layers]} {
      lappend bare [$term getName]
    }
  }
  set fault [port_fault "LEF" "netlist" [compare_ports $pins $ports]]
  verdict "$level pins" [expr {$fault eq "" && [llength $pins]}] \
    [expr {$fault eq "" ? "[llength $pins] signal pins match the netlist's [llength $ports] ports by name and direction" : $fault}]
  verdict "$level pin shapes" [expr {![llength $bare]}] \
    [expr {[llength $bare] ? "[llength $bare] pins without a shape on a routing layer ([lrange $bare 0 4])" : "every signal pin has a shape on a routing layer"}]

  set kinds [lsort -unique [lmap {name entry} $supplies { lindex $entry 0 }]]
  set empty [lmap {name entry} $supplies { if {[llength [lindex $entry 1]]} continue; set name }]
  set text [join [lmap {name entry} $supplies { format "%s (%s) on %s" $name [lindex $entry 0] [join [lindex $entry 1] " "] }] ", "]
  verdict "$level supply pins" [expr {$kinds eq {GROUND POWER} && ![llength $empty]}] \
    [expr {$text eq "" ? "no supply pins" : $text}]

  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      dict incr obstructed [$layer getName]
    }
  }
  set routed [lmap layer $routing_layers { if {![dict exists $obstructed $layer]} continue; set layer }]
  verdict "$level obstructions" [expr {[llength $routed] > 0}] \
    "[llength [$master getObstructions]] boxes, routing layers [join $routed " "], others [join [lmap layer [dict keys $obstructed] { if {$layer in $routing_layers} continue; set layer }] " "]"
}

# Tables of a Liberty file by pin, related pin, timing type and table name,
# each as its index and values. Transition tables are left out.
proc liberty_tables {file} {
  set in [open $file r]
  set lines [split [read $in] "\n"]
  close $in
  set tables {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
      set index ""
    } elseif {[regexp {^\s*(rise|fall)_transition\s*\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      set key [list $pin $related $type $table]
      if {[dict exists $tables $key]} {
        error "[file tail $file] gives the $table table of $pin from $related ($type) twice"
      }
      dict set tables $key [list [string map {" " ""} $index] [split [string map {" " ""} $values] ,]]
      set table ""
    }
  }
  return $tables
}

# The early view against the late one: the same tables, the same checks and
# no delay later than the late view's
proc compare_views {late_file early_file} {
  set late [liberty_tables $late_file]
  set early [liberty_tables $early_file]
  set faults {}
  set only_late [lmap key [dict keys $late] { if {[dict exists $early $key]} continue; set key }]
  set only_early [lmap key [dict keys $early] { if {[dict exists $late $key]} continue; set key }]
  if {[llength $only_late]} {
    lappend faults "[llength $only_late] tables only in the late view, such as [lindex $only_late 0]"
  }
  if {[llength $only_early]} {
    lappend faults "[llength $only_early] tables only in the early view, such as [lindex $only_early 0]"
  }
  set later {}
  set unlike {}
  set delays 0
  set checks 0
  set widest 0.0
  dict for {key entry} $late {
    if {![dict exists $early $key]} {
      continue
    }
    lassign $entry late_index late_values
    lassign [dict get $early $key] early_index early_values
    if {$late_index ne $early_index || [llength $late_values] != [llength $early_values]} {
      lappend unlike "[lindex $key 3] of [lindex $key 0] (its axis)"
      continue
    }
    lassign $key pin related type table
    set label "$table of $pin[expr {$related eq "" ? "" : " from $related"}] ($type)"
    set check [string match *_constraint $table]
    incr [expr {$check ? "checks" : "delays"}]
    foreach late_value $late_values early_value $early_values {
      set gap [expr {$late_value - $early_value}]
      if {$check && abs($gap) > 1e-4} {
        lappend unlike "$label [format %+.2f [expr {-$gap}]] ps"
        break
      }
      if {!$check && $gap < -1e-4} {
        lappend later "$label [format %+.2f [expr {-$gap}]] ps"
        break
      }
      set widest [expr {max($widest, $gap)}]
    }
  }
  if {[llength $later]} {
    lappend faults "[llength $later] delay tables later than the late view's: [join [lrange $later 0 2] ", "]"
  }
  if {[llength $unlike]} {
    lappend faults "[llength $unlike] tables unlike the late view's: [join [lrange $unlike 0 2] ", "]"
  }
  return [list [join $faults "; "] $delays $checks $widest]
}

# Signal pins of a Liberty cell as {name direction}, bus members one by one,
# and its supply pins
proc cell_pins {cell} {
  set pins {}
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [$port name]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        lappend pins [list [$member name] [sta::liberty_port_direction $member]]
      }
      $members finish
    } else {
      lappend pins [list [$port name] [sta::liberty_port_direction $port]]
    }
  }
  $iterator finish
  return [list $pins $supplies]
}

# Liberty with the netlist
proc check_liberty {} {
  set level [setting HANDOFF_LEVEL]
  set corner_tag [setting HANDOFF_CORNER]
  set lib_file [input_file HANDOFF_LIB]
  set early_file [input_file HANDOFF_EARLY_LIB]
  set netlist [input_file HANDOFF_NETLIST]
  set block_libs [expr {[info exists ::env(HANDOFF_BLOCK_LIBS)] ? [input_file HANDOFF_BLOCK_LIBS] : {}}]

  kit_libraries $corner_tag
  foreach file $block_libs {
    read_liberty $file
  }
  read_liberty $lib_file
  set library [sta::find_liberty ${level}_[string tolower $corner_tag]]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $level]}]
  verdict "$level $corner_tag liberty" [expr {$cell ne "NULL"}] \
    "[file tail $lib_file] holds library ${level}_[string tolower $corner_tag] with cell $level"
  if {$cell eq "NULL"} {
    return
  }

  read_verilog $netlist
  link_design $level
  set leaves [sta::network_leaf_instances]
  set unbound [lmap instance $leaves { if {[[$instance cell] liberty_cell] ne "NULL"} continue; get_full_name $instance }]
  verdict "$level $corner_tag netlist" [expr {[llength $leaves] && ![llength $unbound]}] \
    "[llength $leaves] instances link, [llength $unbound] without a Liberty cell [lrange $unbound 0 4]"

  set ports [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] }]
  lassign [cell_pins $cell] pins supplies
  set fault [port_fault "Liberty" "netlist" [compare_ports $pins $ports]]
  verdict "$level $corner_tag pins" [expr {$fault eq "" && [llength $pins]}] \
    [expr {$fault eq "" ? "[llength $pins] Liberty pins match the netlist's ports by name and direction, supplies [lsort $supplies]" : $fault}]

  set roles {}
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
    dict set timed [[$arcs to] name] 1
  }
  set outputs [lmap pin $pins { if {[lindex $pin 1] ne "output"} continue; lindex $pin 0 }]
  set untimed [lmap name $outputs { if {[dict exists $timed $name]} continue; set name }]
  set counts [join [lmap {role count} $roles { format "%s %d" $role $count }] ", "]
  verdict "$level $corner_tag arcs" \
    [expr {[dict exists $roles setup] && [dict exists $roles hold] && [dict exists $roles "Reg Clk to Q"] && ![llength $untimed]}] \
    "$counts; [llength $untimed] of [llength $outputs] outputs without an arc [lrange $untimed 0 4]"

  # Early view
  read_liberty $early_file
  set early_library [sta::find_liberty ${level}_[string tolower $corner_tag]_early]
  set early_cell [expr {$early_library eq "NULL" ? "NULL" : [$early_library find_liberty_cell $level]}]
  verdict "$level $corner_tag early liberty" [expr {$early_cell ne "NULL"}] \
    "[file tail $early_file] holds library ${level}_[string tolower $corner_tag]_early with cell $level"
  if {$early_cell eq "NULL"} {
    return
  }
  lassign [cell_pins $early_cell] early_pins early_supplies
  set fault [port_fault "early view" "late view" [compare_ports [concat $early_pins [lmap name $early_supplies { list $name supply }]] \
                                                   [concat $pins [lmap name $supplies { list $name supply }]]]]
  verdict "$level $corner_tag early pins" [expr {$fault eq ""}] \
    [expr {$fault eq "" ? "[llength $early_pins] signal and [llength $early_supplies] supply pins match the late view's" : $fault}]
  lassign [compare_views $lib_file $early_file] fault delays checks widest
  verdict "$level $corner_tag early arcs" [expr {$fault eq "" && $delays}] \
    [expr {$fault eq "" ? "$delays delay tables at or before the late view's, by up to [format %.1f $widest] ps, and $checks checks alike" : $fault}]
}

# Port budgets of the specification
# The SDC is read in a safe interpreter, which records each command, and the
# wrapper takes the commands up with its objects. at_mean_arrival
# gives the clock alone, since the wrapper adds the arrival inside the top.
proc spec_constraints {sdc_file mode} {
  set ::spec_calls {}
  set reader [interp create -safe]
  $reader eval [list set sdc_mode $mode]
  $reader eval {set ::clock_tree_built 1}
  foreach command {get_ports get_clocks get_pins all_inputs all_outputs all_clocks} {
    $reader alias $command ::spec_object $command
  }
  foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
                   set_driving_cell set_load set_input_delay set_output_delay set_multicycle_path set_false_path} {
    $reader alias $command ::spec_record $command
  }
  $reader alias source ::spec_source
  $reader alias at_mean_arrival ::spec_at_mean_arrival
  $reader alias unknown ::spec_unknown
  set in [open $sdc_file r]
  set text [read $in]
  close $in
  $reader eval $text
  interp delete $reader
  return $::spec_calls
}

proc spec_object {command args} {
  return "\[$command [list {*}$args]\]"
}

proc spec_record {command args} {
  lappend ::spec_calls [list $command {*}$args]
  return ""
}

proc spec_source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "the specification's SDC sources $file"
  }
}

proc spec_at_mean_arrival {clock} {
  return [list -clock $clock]
}

proc spec_unknown {args} {
  error "unparsed command in the specification's SDC: $args"
}

# Driver and load of the sign-off configuration's default port entry
proc signoff_port_defaults {toml_file} {
  set in [open $toml_file r]
  set lines [split [read $in] "\n"]
  close $in
  set entries {}
  set entry {}
  set in_port 0
  foreach line $lines {
    if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> table]} {
      if {$in_port} {
        lappend entries $entry
      }
      set in_port [expr {$table eq "timing.port"}]
      set entry {}
    } elseif {$in_port && [regexp {^\s*(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
      dict set entry $key [string trim $value {"}]
    }
  }
  if {$in_port} {
    lappend entries $entry
  }
  foreach entry $entries {
    if {[dict exists $entry name] && [dict get $entry name] eq "*" && [dict exists $entry driver] && [dict exists $entry load_ff]} {
      if {![string is double -strict [dict get $entry load_ff]]} {
        error "load_ff [dict get $entry load_ff] of the default port entry is no number"
      }
      return [list [dict get $entry driver] [dict get $entry load_ff]]
    }
  }
  error "$toml_file has no \[\[timing.port\]\] entry named \"*\" with driver and load_ff"
}

# Clock arrival inside the top, as the views wrote it
proc read_clock_arrival {file} {
  set reader [interp create -safe]
  set in [open $file r]
  $reader eval [read $in]
  close $in
  set arrival {}
  foreach name {clock_reference clock_early clock_late} {
    if {![$reader eval [list info exists $name]]} {
      error "$file sets no $name"
    }
    dict set arrival $name [$reader eval [list set $name]]
  }
  interp delete $reader
  foreach name {clock_early clock_late} {
    if {![string is double -strict [dict get $arrival $name]]} {
      error "$name in $file is no number"
    }
  }
  return $arrival
}

# Keeps the worst slack under each key, with its start and end
proc keep_worst {worst_var keys value start end} {
  upvar 1 $worst_var worst
  foreach key $keys {
    if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $value $start $end]
    }
  }
}

# Worst setup (max) and hold (min) of sign-off's paths that start or end at
# a port: overall, at inputs and outputs, for each port group and each port
proc signoff_worst {tsv_file} {
  set in [open $tsv_file r]
  set ended 0
  set slacks 0
  set worst {}
  while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      end {
        set ended 1
      }
      slack {
        lassign $fields - side role at_port slack endpoint startpoint
        if {[llength $fields] != 7 || $side ni {max min} || $at_port ni {0 1} || ![string is double -strict $slack]} {
          close $in
          error "unparsed slack line in $tsv_file: $line"
        }
        incr slacks
        if {!$at_port && [string match */* $startpoint]} {
          continue
        }
        set direction [expr {$at_port ? "outputs" : "inputs"}]
        set port [expr {$at_port ? $endpoint : $startpoint}]
        set group [regsub {\[.*} $port ""]
        keep_worst worst [list $side $side,$direction $side,group,$group $side,$direction,port,$port] \
          [expr {$slack * 1000.0}] $startpoint $endpoint
      }
    }
  }
  close $in
  if {!$ended || !$slacks || ![dict exists $worst max] || ![dict exists $worst min]} {
    error "$tsv_file is incomplete: end line [expr {$ended ? {found} : {missing}}], $slacks slack lines"
  }
  return $worst
}

proc write_wrapper {cell file} {
  set declarations {}
  set connections {}
  set names {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set direction [dict get {input input output output bidirect inout tristate output} [sta::liberty_port_direction $port]]
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      if {![regexp {^(.*)\[(-?\d+):(-?\d+)\]$} [$port bus_name] -> name from to]} {
        error "bus [$port bus_name] has no range"
      }
      set range "\[$from:$to\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $iterator finish
  set out [open $file w]
  puts $out "// generated by scripts/handoff_check.tcl: [$cell name] as chip integration instantiates it"
  puts $out "module [$cell name]_wrapper ([join $names ", "]);"
  puts $out [join $declarations "\n"]
  puts $out ""
  puts $out "  [$cell name] u_top (\n[join $connections ",\n"]\n  );"
  puts $out "endmodule"
  close $out
}

# One delay command of the specification, counted from the edge at the
# top's clk pin
proc budget_line {call arrival} {
  set command [lindex $call 0]
  set words [lrange $call 1 end]
  set side ""
  set value ""
  set targets ""
  set clock ""
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock { set clock [lindex $words [incr i]] }
      -max - -min { set side $word }
      -add_delay { }
      default {
        if {[string is double -strict $word]} {
          set value $word
        } elseif {[string match {\[*\]} $word]} {
          set targets $word
        } else {
          error "unparsed word $word in $call"
        }
      }
    }
  }
  if {$side eq "" || $value eq "" || $targets eq "" || $clock eq ""} {
    error "budget without side, value, clock or ports: $call"
  }
  # Inputs launch at the reference register and outputs are captured there.
  # The timer takes the reference's arrival on the side of the data path,
  # late for setup and early for hold, on inputs and outputs alike.
  set reference [expr {$side eq "-max" ? [dict get $arrival clock_late] : [dict get $arrival clock_early]}]
  set delay [expr {$command eq "set_input_delay" ? $value + $reference : $value - $reference}]
  return [format {%s -clock %s -reference_pin [get_pins u_top/clk] %s %.3f %s -add_delay} $command $clock $side $delay $targets]
}

proc render {call} {
  join [lmap word $call { expr {[string match {\[*\]} $word] ? $word : [list $word]} }] " "
}

# Errors over the pessimistic limit that the integration notes list, as
# mode/corner/check/port group/largest error in ps, or "wrapper" for a group
# whose paths the views carry in a mode where sign-off times none
proc listed_errors {text} {
  set listed {}
  foreach entry $text {
    set fields [split $entry /]
    if {[llength $fields] != 5 || [lindex $fields 2] ni {setup hold}
        || !([string is double -strict [lindex $fields 4]] || [lindex $fields 4] eq "wrapper")} {
      error "unparsed entry $entry in HANDOFF_LISTED"
    }
    dict set listed [lrange $fields 0 3] [lindex $fields 4]
  }
  return $listed
}

# A level's port timing in a wrapper
proc check_timing {} {
  set level [setting HANDOFF_LEVEL]
  set mode [setting HANDOFF_MODE]
  set corner_tag [setting HANDOFF_CORNER]
  set tag [string tolower $corner_tag]
  set lib_file [input_file HANDOFF_LIB]
  set early_file [input_file HANDOFF_EARLY_LIB]
  set clock_file [input_file HANDOFF_CLOCK]
  set spec_sdc [input_file HANDOFF_SPEC_SDC]
  set toml [input_file HANDOFF_SIGNOFF_TOML]
  set tsv [input_file HANDOFF_SIGNOFF_TSV]
  set build [setting HANDOFF_BUILD]
  set optimistic [setting HANDOFF_OPTIMISTIC]
  set pessimistic [setting HANDOFF_PESSIMISTIC]
  set listed [listed_errors [expr {[info exists ::env(HANDOFF_LISTED)] ? $::env(HANDOFF_LISTED) : ""}]]
  set limits [list $optimistic $pessimistic $listed]
  file mkdir $build

  set calls [spec_constraints $spec_sdc $mode]
  lassign [signoff_port_defaults $toml] driver load
  set arrival [read_clock_arrival $clock_file]
  set reference [signoff_worst $tsv]
  verdict "timing $mode $corner_tag budgets" 1 \
    "[llength $calls] commands of [file tail $spec_sdc], driver $driver and load $load fF from [file tail $toml], clock early [dict get $arrival clock_early] late [dict get $arrival clock_late] ps at [dict get $arrival clock_reference]"

  # The late view times max delays and setup, the early view min delays and
  # hold.
  kit_libraries $corner_tag
  read_liberty -max $lib_file
  read_liberty -min $early_file
  set library [sta::find_liberty ${level}_$tag]
  set early_library [sta::find_liberty ${level}_${tag}_early]
  if {$library eq "NULL" || [$library find_liberty_cell $level] eq "NULL"
      || $early_library eq "NULL" || [$early_library find_liberty_cell $level] eq "NULL"} {
    verdict "timing $mode $corner_tag liberty" 0 \
      "[file tail $lib_file] and [file tail $early_file] must hold cell $level in libraries ${level}_$tag and ${level}_${tag}_early"
    return
  }
  set wrapper $build/${level}_wrapper.v
  write_wrapper [$library find_liberty_cell $level] $wrapper
  read_verilog $wrapper
  link_design ${level}_wrapper

  # Wrapper constraints
  set sdc_file $build/${level}_wrapper_${mode}_$tag.sdc
  set out [open $sdc_file w]
  puts $out "# generated by scripts/handoff_check.tcl: $level in a wrapper, mode $mode at $corner_tag"
  puts $out "# Port budgets of [file tail $spec_sdc] counted from the edge at the level's clk pin, with the"
  puts $out "# clock arrival inside the level of [file tail $clock_file], and the driver and load of [file tail $toml]"
  foreach call $calls {
    switch -- [lindex $call 0] {
      set_driving_cell - set_load { }
      set_input_delay - set_output_delay { puts $out [budget_line $call $arrival] }
      default { puts $out [render $call] }
    }
  }
  puts $out "set_driving_cell -lib_cell $driver \[all_inputs\]"
  puts $out "set_load $load \[all_outputs\]"
  if {$level eq "nlc_top" && $mode eq "func"} {
    puts $out "# scan_out is gated by scan_en inside the top, which func holds at 0. Case"
    puts $out "# analysis stops at the Liberty model, so these paths are cut here."
    puts $out "set_false_path -to \[get_ports {scan_out\[*\]}\]"
  }
  close $out
  read_sdc $sdc_file

  # Worst setup and hold against sign-off's
  # The worst at any port, at inputs, at outputs and at each port group is
  # compared. The wrapper's slack may not exceed sign-off's by more than
  # HANDOFF_OPTIMISTIC, since the chip would pass paths that fail on the
  # level. It may fall short by HANDOFF_PESSIMISTIC, or by more where the
  # error is listed for the port group of the wrapper's worst path.
  foreach side {max min} check {setup hold} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      if {[$end is_unconstrained]} {
        continue
      }
      set pin [get_full_name [$end pin]]
      set direction [expr {[string match u_top/* $pin] ? "inputs" : "outputs"}]
      set port [regsub {^u_top/} $pin ""]
      set group [regsub {\[.*} $port ""]
      keep_worst worst [list $side $side,$direction $side,group,$group $side,$direction,port,$port] \
        [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] $pin
    }
    if {![dict exists $worst $side]} {
      verdict "timing $mode $corner_tag $check" 0 "no constrained path in the wrapper"
      continue
    }
    set groups [lsort -unique [concat [dict keys $worst $side,group,*] [dict keys $reference $side,group,*]]]
    foreach key [concat [list $side $side,inputs $side,outputs] $groups] {
      set labels [list $side "" $side,inputs " at inputs" $side,outputs " at outputs"]
      set label [expr {[dict exists $labels $key] ? [dict get $labels $key] : " [lindex [split $key ,] 2]"}]
      if {![dict exists $worst $key] && ![dict exists $reference $key]} {
        continue
      }
      if {![dict exists $worst $key] || ![dict exists $reference $key]} {
        set listed_key [list $mode $corner_tag $check [lindex [split $key ,] 2]]
        set wrapper_listed [expr {[dict exists $worst $key] && [dict exists $listed $listed_key]
                                  && [dict get $listed $listed_key] eq "wrapper"}]
        verdict "timing $mode $corner_tag $check$label" $wrapper_listed \
          "paths in [expr {[dict exists $worst $key] ? {the wrapper} : {sign-off}}] only[expr {$wrapper_listed ? {, as listed} : {}}]"
        continue
      }
      lassign [dict get $worst $key] slack start end
      lassign [dict get $reference $key] signoff_slack signoff_start signoff_end
      set group [regsub {\[.*} [regsub {^u_top/} $end ""] ""]
      lassign [judge_error [expr {$slack - $signoff_slack}] [list $mode $corner_tag $check $group] $limits] ok judged
      verdict "timing $mode $corner_tag $check$label" $ok \
        [format "wrapper %.1f ps (%s to %s), sign-off %.1f ps (%s to %s), %s" \
           $slack $start $end $signoff_slack $signoff_start $signoff_end $judged]
    }

    # Each port
    # Sign-off lists the worst path of each endpoint, so every output has its
    # figure, but an input has one only where its path is an endpoint's
    # worst, and that figure can lie above the input's own worst. An input's
    # port is therefore judged for optimism alone.
    set compared 0
    set faults {}
    set most {0.0 ""}
    foreach key [dict keys $worst $side,*,port,*] {
      lassign [split $key ,] - direction - port
      if {![dict exists $reference $key]} {
        if {$direction eq "outputs"} {
          lappend faults "$port has paths in the wrapper only"
        }
        continue
      }
      incr compared
      set difference [expr {[lindex [dict get $worst $key] 0] - [lindex [dict get $reference $key] 0]}]
      lassign [judge_error $difference [list $mode $corner_tag $check [regsub {\[.*} $port ""]] $limits] ok judged
      if {!$ok && ($direction eq "outputs" || $difference > 0)} {
        lappend faults "$port $judged"
      }
      if {abs($difference) > abs([lindex $most 0])} {
        set most [list $difference $port]
      }
    }
    foreach key [dict keys $reference $side,outputs,port,*] {
      if {![dict exists $worst $key]} {
        lappend faults "[lindex [split $key ,] 3] has paths in sign-off only"
      }
    }
    verdict "timing $mode $corner_tag $check by port" [expr {$compared && ![llength $faults]}] \
      [expr {[llength $faults] ? "out of their limits at [llength $faults] ports: [join [lrange $faults 0 4] {; }]" \
               : "$compared ports within their limits, the largest error [format %+.1f [lindex $most 0]] ps at [lindex $most 1]"}]
  }
}

# Judges a wrapper's error against sign-off, positive where the wrapper is
# optimistic, by the limits {optimistic pessimistic listed}, and returns
# {ok text}
proc judge_error {error key limits} {
  lassign $limits optimistic pessimistic listed
  set difference [format %.1f $error]
  set shortfall [format %.1f [expr {-$error}]]
  set group [lindex $key 3]
  set allowed $pessimistic
  if {[dict exists $listed $key] && [string is double -strict [dict get $listed $key]]} {
    set allowed [dict get $listed $key]
  }
  if {$difference > $optimistic} {
    return [list 0 "optimistic by $difference ps, over the $optimistic ps allowed"]
  } elseif {$shortfall > $allowed} {
    return [list 0 "pessimistic by $shortfall ps, over the $allowed ps allowed"]
  } elseif {$shortfall > $pessimistic} {
    return [list 1 "pessimistic by $shortfall ps, within the $allowed ps listed for $group"]
  }
  return [list 1 "error [format %+.1f $error] ps, within +$optimistic and -$pessimistic ps"]
}

# HANDOFF_CHECK picks the part. lef runs in openroad and checks the abstract
# beside the kit's LEF against the netlist. liberty runs in sta and checks one
# corner's late and early Liberty with the netlist. timing runs in sta and
# checks a level's two views in a wrapper with the port budgets against
# sign-off.
if {[catch {
  switch -- [setting HANDOFF_CHECK] {
    lef { check_lef }
    liberty { check_liberty }
    timing { check_timing }
    default { verdict inputs 0 "HANDOFF_CHECK must be lef, liberty or timing, not $::env(HANDOFF_CHECK)" }
  }
} message]} {
  verdict "[setting HANDOFF_CHECK] run" 0 "stopped: $message"
}
finish
