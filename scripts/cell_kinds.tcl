# Cell count of a database or netlist by kind of cell
# Usage: openroad -exit -no_init scripts/cell_kinds.tcl
#   with NLC_DB (an .odb, or a synthesized .v with NLC_LEF naming the LEF
#   files, technology first) in the environment

proc fail {message} {
  puts "FAIL cell_kinds: $message"
  exit 1
}

if {![info exists ::env(NLC_DB)] || $::env(NLC_DB) eq ""} {
  fail "NLC_DB is not set"
}
set source_file $::env(NLC_DB)
if {![file isfile $source_file] || ![file readable $source_file]} {
  fail "no readable file $source_file"
}

# Database or netlist
# A netlist is linked under its last module, which is where yosys writes
# the top.
if {[file extension $source_file] eq ".v"} {
  if {![info exists ::env(NLC_LEF)] || ![llength $::env(NLC_LEF)]} {
    fail "$source_file is a netlist, and NLC_LEF names no LEF file"
  }
  foreach lef $::env(NLC_LEF) {
    if {![file readable $lef]} {
      fail "no readable LEF $lef"
    }
    read_lef $lef
  }
  set handle [open $source_file]
  set modules [regexp -all -inline -line {^module\s+(\S+?)\s*\(} [read $handle]]
  close $handle
  if {![llength $modules]} {
    fail "no module in $source_file"
  }
  if {[catch {read_verilog $source_file; link_design [lindex $modules end]} message]} {
    fail "$source_file does not link: $message"
  }
} elseif {[catch {read_db $source_file} message]} {
  fail "$source_file does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $source_file"
}

# Cells that the flow inserts, by the leaf name it gives them
set inserted {
  clock {^clkbuf_ ^clkload[0-9]+$ ^delaybuf_ ^clkinv_ ^tile_clock_ ^clock_tap_ ^leaf_clock_pad_[0-9]+$ ^register_clock_pad_[0-9]+$ ^gate_clock_pad_[0-9]+$ ^eco_clock_pad_[0-9]+$}
  hold {^hold[0-9]+$ ^hold_path_buffer_[0-9]+$}
  repair {^wire[0-9]+$ ^load_slew[0-9]+$ ^rebuffer[0-9]+$ ^place[0-9]+$ ^split[0-9]+$ ^clone[0-9]+$ ^max_length[0-9]+$ ^fanout[0-9]+$}
  port {^input[0-9]+$ ^output[0-9]+$}
  scan {^scan_in_buffer[0-9]+$ ^scan_in_gate[0-9]+$ ^scan_out_gate[0-9]+$ ^scan_out_buffer[0-9]+$}
}

set kinds {logic sequential clock hold repair port scan}
set counts [dict create]
foreach kind [concat $kinds block tap fill] {
  dict set counts $kind 0
}
set sources [dict create]
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master_name "" cell
  # An escaped slash belongs to a net name that CTS copied, not to the hierarchy.
  set leaf [lindex [split [string map {"\\/" "\x01"} [$inst getName]] /] end]
  set leaf [string map {"\x01" / \\ ""} $leaf]
  set kind ""

  if {[$master isBlock]} {
    set kind block
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $cell] || [string match DECAP* $cell]} {
    set kind fill
  } elseif {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend unknown "[$inst getName] ([$master getType] $cell)"
    continue
  } else {
    dict for {candidate patterns} $inserted {
      foreach pattern $patterns {
        if {[regexp $pattern $leaf]} {
          set kind $candidate
          regexp {^[A-Za-z_]*[A-Za-z]} $leaf prefix
          dict incr sources "$kind $prefix"
          break
        }
      }
      if {$kind ne ""} {
        break
      }
    }
  }

  # Everything else comes from synthesis. A buffer with a generated name
  # that no rule knows would be counted as logic, so it stops the count.
  if {$kind eq ""} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} {
      set kind sequential
      dict incr sources "sequential [expr {[string match ICG* $cell] ? "clock gates" : "flops"}]"
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell] && [regexp {^[A-Za-z][A-Za-z_]*[0-9]+$} $leaf]} {
      lappend unknown "[$inst getName] ($cell)"
      continue
    } else {
      set kind logic
    }
  }
  dict incr counts $kind
}

if {[llength $unknown]} {
  fail "[llength $unknown] inserted cells of no known kind, such as [lrange $unknown 0 2]"
}

set labels {
  logic "logic" sequential "sequential (flops and clock gates)" clock "clock buffers and inverters"
  hold "hold buffers" repair "repair buffers and repeaters" port "port buffers" scan "scan stitch cells"
}
set standard 0
foreach kind $kinds {
  incr standard [dict get $counts $kind]
}
if {$standard == 0} {
  fail "no standard cell in $source_file"
}

puts "cell_kinds: [$block getName] from [file tail $source_file]"
puts [format "%-40s %8s %7s" kind cells share]
foreach kind $kinds {
  puts [format "%-40s %8d %6.1f%%" [dict get $labels $kind] [dict get $counts $kind] \
    [expr {100.0 * [dict get $counts $kind] / $standard}]]
}
puts [format "%-40s %8d" "standard cells" $standard]
puts [format "%-40s %8d" "hardened blocks" [dict get $counts block]]
puts [format "%-40s %8d" "taps and end caps" [dict get $counts tap]]
puts [format "%-40s %8d" "fill and decaps" [dict get $counts fill]]

# Sources of each kind, by name prefix
foreach key [lsort [dict keys $sources]] {
  puts [format "  %-38s %8d" $key [dict get $sources $key]]
}
