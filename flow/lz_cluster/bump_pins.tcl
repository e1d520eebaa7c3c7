source [file join [file dirname [info script]] bumps.tcl]

# One supply pin per bump, made after the grid, since the grid generator cuts its straps around
# any pin. The bump lands on the M9 straps of its net that lie under its pad, so the pin is the
# pad's length of each such strap at the strap's own width: no M9 shape is wider than a strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set sites [bump_sites [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] [engine_centres]]
set m9 [[ord::get_db_tech] findLayer M9]
set half_pad [ord::microns_to_dbu [expr {$bump_pad / 2.0}]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set terminal [odb::dbBTerm_create $net $net_name]
  $terminal setSigType [$net getSigType]
  $terminal setIoType INOUT
  $terminal setSpecial
  set straps($net_name) {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps($net_name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
set landed 0
foreach site $sites {
  lassign $site net_name x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  set count 0
  foreach strap $straps($net_name) {
    lassign $strap x0 x1 y0 y1
    if {$x0 >= $x - $half_pad && $x1 <= $x + $half_pad && $y0 <= $y - $half_pad && $y1 >= $y + $half_pad} {
      odb::dbBox_create $pin $m9 $x0 [expr {$y - $half_pad}] $x1 [expr {$y + $half_pad}]
      incr count
    }
  }
  if {$count == 0} {
    error "no M9 strap of $net_name under the bump at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  $pin setPlacementStatus FIRM
  incr landed $count
}
puts [format "bumps: %d, pitch %.1f um, pad %.1f um, on %d strap lengths" [llength $sites] $bump_pitch $bump_pad $landed]
