# The register that the top's port budgets count from, as the top's own
# sign-off session picks it: the top alone, its tiles read through their
# Liberty views. Run as openroad -no_init -no_splash -exit
# scripts/port_reference.tcl with the settings below in the environment.

source [file join [file dirname [info script]] sta_session.tcl]
set root [file normalize [file join [file dirname [info script]] ..]]

# Settings: NLC_MODE (func, shift or scan_free), NLC_CORNER (ss or ff),
# NLC_TOP_LAYOUT (the top's database), NLC_TILE_LIB (the tile's Liberty view
# at that corner), NLC_TOP_SPEF and NLC_PORT_REFERENCE (the file written)
set mode [setting NLC_MODE func]
set corner [setting NLC_CORNER ss]
set layout [setting NLC_TOP_LAYOUT ""]
set tile_lib [setting NLC_TILE_LIB ""]
set spef [setting NLC_TOP_SPEF ""]
set out [setting NLC_PORT_REFERENCE ""]
if {$mode ni {func shift scan_free}} {
  stop settings "NLC_MODE is '$mode', not func, shift or scan_free"
}
if {$corner ni {ss ff}} {
  stop settings "NLC_CORNER is '$corner', not ss or ff"
}
if {$out eq ""} {
  stop settings "NLC_PORT_REFERENCE names no file to write"
}
file delete $out
foreach {name path} [list NLC_TOP_LAYOUT $layout NLC_TILE_LIB $tile_lib] {
  if {$path eq "" || ![file isfile $path]} {
    stop settings "$name '$path' is no file"
  }
}
puts "port_reference: mode $mode, corner $corner"

# Liberty of one corner, all three thresholds, and the tile's view
suppress_message STA 1212
set libs [read_corner_libraries $corner]
if {[catch {read_liberty $tile_lib} message]} {
  stop liberty "$tile_lib: $message"
}
lappend libs $tile_lib
puts "port_reference: [llength $libs] Liberty files at [string toupper $corner]"

# Layout
if {[catch {read_db $layout} message]} {
  stop layout "$layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "nlc_top"} {
  stop layout "$layout holds no nlc_top"
}
set tiles 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "nlc_tile"} {
    set view [[sta::find_instance [$instance getName]] liberty_cell]
    if {$view eq "NULL" || $view eq ""} {
      stop layout "[$instance getName] has no Liberty view in $tile_lib"
    }
    incr tiles
  }
}
if {$tiles != 16} {
  stop layout "$layout holds $tiles tiles, not 16"
}
puts "port_reference: read $layout, 16 tiles through $tile_lib"

# Parasitics
# The extractor names its hierarchy divider, and the top's flat names hold
# '/', so the divider is set from the file for the read.
if {$spef eq ""} {
  puts "port_reference: parasitics are not annotated, so every wire counts as zero"
} else {
  if {![file isfile $spef]} {
    stop parasitics "NLC_TOP_SPEF '$spef' is no file"
  }
  set divider /
  set handle [open $spef]
  while {[gets $handle line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  set error [catch {read_spef $spef} message]
  sta::set_path_divider /
  if {$error} {
    stop parasitics "$spef: $message"
  }

  if {[catch {unannotated_drivers} result]} {
    stop parasitics "$spef: $result"
  }
  lassign $result unannotated partial loaded
  if {[llength $loaded] || $partial > 0} {
    stop parasitics "$spef: [llength $loaded] loaded drivers unannotated, $partial partially [lrange $loaded 0 2]"
  }
  puts "port_reference: read $spef, every loaded driver annotated"
}

# Constraints
# scan_free reads the shift mode's constraints, as flat timing does.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set sdc [file join $root constraints [expr {$mode eq "func" ? "nlc_top_func.sdc" : "nlc_top_shift.sdc"}]]
sta::redirect_string_begin
set sdc_error [catch {source $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_error} {
  stop sdc "$sdc: $message"
}
set unmatched [regexp -all -inline -line {^.*(not found|matched no|no objects).*$} $sdc_log]
if {[llength $unmatched]} {
  stop sdc "$sdc: [llength $unmatched] names that match nothing [lrange $unmatched 0 3]"
}

# Reference register
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  stop port_reference "at_mean_arrival chose [llength $chosen] registers for clk, not one"
}
set pin $::clock_arrival::chosen([lindex $chosen 0])
set name [sta::get_full_name $pin]
set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
set arrival [sta::time_sta_ui [lindex [dict values $arrival] 0]]
set mean [mean_clock_arrival clk]
if {[catch {
  set handle [open $out w]
  puts $handle $name
  close $handle
} message]} {
  stop port_reference "$out: $message"
}
verdict port_reference/$mode/$corner 1 "$name, clock arrival [format %.1f $arrival] ps,\
  mean of the top's registers [format %.1f $mean] ps, written to $out"
puts "$passed passed, $failed failed"
