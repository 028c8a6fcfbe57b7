# Slew misses of a routed level at SS: each net's wire, extracted against estimated

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach lib_file [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}] {
  read_liberty $lib_file
}
read_db $::env(LEVEL_ODB)
set block [ord::get_db_block]
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $terms]
}

# Terminals of every net, for a later run to compare against
if {[info exists ::env(NET_TERMS_OUT)]} {
  set out [open $::env(NET_TERMS_OUT) w]
  foreach net [$block getNets] {
    puts $out [list [$net getName] {*}[net_terms $net]]
  }
  close $out
  exit
}

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(LEVEL_SPEF)
set dbu [$block getDbUnitsPerMicron]

# Pins over the limit on extracted parasitics
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]
set pins {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
    dict set pins $name $slew
  }
}
if {![dict size $pins] && [sta::max_slew_violation_count] > 0} {
  error "slew_nets: [sta::max_slew_violation_count] slew misses but none parsed from the report"
}

# Nets of those pins, with the earlier route's nets for comparison
set base_nets [dict create]
if {[info exists ::env(BASE_NETS)] && $::env(BASE_NETS) ne ""} {
  set handle [open $::env(BASE_NETS) r]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] >= 2} {
      dict set base_nets [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $handle
}
set nets [dict create]
dict for {name slew} $pins {
  set net [get_nets -of_objects [get_pins $name]]
  dict lappend nets [get_full_name $net] [list $name $slew]
}

# Wire of each net
set rows {}
dict for {net_name entries} $nets {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  set layers [dict create]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} {
          continue
        }
        set layer [[odb::dbWirePathShape_layer_get $shape] getName]
        dict incr layers $layer [expr {max([$box getDX], [$box getDY])}]
      }
    }
  }
  set length [expr {[tcl::mathop::+ 0 {*}[dict values $layers]] / double($dbu)}]
  set layer_text [join [lmap {layer value} $layers {format "%s:%.0f" $layer [expr {$value / double($dbu)}]}] ","]
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]
  set origin [expr {[dict exists $base_nets $net_name] ? ([dict get $base_nets $net_name] eq [net_terms $net] ? "unchanged" : "changed") : "new"}]
  set worst 0.0
  foreach entry $entries {
    set worst [expr {max($worst, [lindex $entry 1])}]
  }
  lappend rows [list $net_name $driver_name [llength [$net getITerms]] $length $worst $origin [lindex [lindex $entries 0] 0] $layer_text]
}

# Same pins on placement estimates
estimate_parasitics -placement
set out [open $::env(SLEW_NETS_OUT) w]
puts $out "# slew misses at SS on [file tail [file dirname $::env(LEVEL_ODB)]]/[file tail $::env(LEVEL_ODB)], written by scripts/slew_nets.tcl"
puts $out "# SS: extracted, est: placement estimate of the same pins, origin: the net against the earlier route's"
puts $out [format "%-40s %-44s %5s %8s %8s %8s %-9s %s" net driver pins "wire um" "SS ps" "est ps" origin "um by layer"]
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row net_name driver_name count length worst origin pin layer_text
  set estimated [get_property [get_pins $pin] slew_max]
  puts $out [format "%-40s %-44s %5d %8.1f %8.4f %8.4f %-9s %s" $net_name $driver_name $count $length $worst $estimated $origin $layer_text]
}
close $out
utl::report "slew_nets: [dict size $pins] pins on [dict size $nets] nets over the limit"
