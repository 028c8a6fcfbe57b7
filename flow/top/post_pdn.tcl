# Supply pins on M9 only

# pdngen also pins the M8 straps where they meet the east and west die
# edges, in the same pin as the M9 shapes. M8 carries the grid inside the
# die, and the supply reaches the top at its M9 bumps, so each supply pin is
# made again from its M9 shapes alone.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set kept {}
  set dropped 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M8"} {
        incr dropped
      } else {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
  utl::report "[$bterm getName]: [llength $kept] pin shapes kept, $dropped on M8 removed"
}
