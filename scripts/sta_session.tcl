# Settings, stops and parasitic annotation shared by the timing sessions of
# flat timing and the port reference

source [file join [file dirname [info script]] verdict.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {name detail} {
  verdict $name 0 $detail
  puts "$::passed passed, $::failed failed"
  exit 1
}

# Drivers that the read SPEF left without parasitics

# Returns {unannotated partial loaded}: the counts of unannotated and
# partially annotated drivers, and the names of unannotated ones that drive
# a load. A driver without a load, such as the tree's dummy loads, has no net
# to annotate. Errors on a report it cannot read or a driver it cannot find.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
          -> unannotated names partial]} {
    error "unreadable annotation report: [string range $annotation 0 300]"
  }
  set loaded {}
  foreach name [split [string trim $names] \n] {
    set driver [sta::find_pin [string trim $name]]
    if {$driver eq "NULL" || $driver eq ""} {
      error "unannotated driver '$name' is not in the design"
    }
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        lappend loaded [string trim $name]
        break
      }
    }
    $pins finish
  }
  return [list $unannotated $partial $loaded]
}

# The kit's Liberty of one corner (ss or ff), all three thresholds, read in
# turn; returns the files
proc read_corner_libraries {corner} {
  set lib_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
  set tag [string toupper $corner]
  set libs {}
  foreach vt {L SL R} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                    OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      set path [file join $lib_dir asap7sc7p5t_$name]
      if {[catch {read_liberty $path} message]} {
        stop liberty "$path: $message"
      }
      lappend libs $path
    }
  }
  return $libs
}
