# package power feed: a staggered bump array on M9, VDD and VSS in alternate
# columns, each column over an M9 strap of its own net; VSS columns are
# shifted half a pitch north, so every bump's nearest neighbours are of the
# other net
set bump_pitch 50.0
set bump_pad 16.0
set bump_edge 12.0

proc bump_sites {die_width die_height engine_centres} {
  global bump_pitch bump_edge
  set column_pitch [expr {$bump_pitch / 2.0}]
  # an even number of columns, as many of each net, centred on the die
  set columns [expr {int(floor(($die_width - 2 * $bump_edge) / $column_pitch)) + 1}]
  set columns [expr {$columns - $columns % 2}]
  set first_column [expr {($die_width - ($columns - 1) * $column_pitch) / 2.0}]
  # The columns then move by the engines' mean offset from the midpoint between two columns, so
  # that each engine's centre, where the solver draws its current, lies about half a column pitch
  # from a column of each net. Centred alone, engine_0 lay 14.7 um from the nearest VSS column
  # and read the worst drop (17.3 mV on the routed top of 16f3458).
  set offsets {}
  foreach centre $engine_centres {
    set phase [expr {fmod($centre - $first_column - $column_pitch / 2.0, $column_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $column_pitch}]
    }
    if {$phase > $column_pitch / 2.0} {
      set phase [expr {$phase - $column_pitch}]
    }
    lappend offsets $phase
  }
  if {[llength $offsets] > 0} {
    set first_column [expr {$first_column + [tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  }
  if {$first_column < $bump_edge || $first_column + ($columns - 1) * $column_pitch > $die_width - $bump_edge} {
    error "bump columns from $first_column um leave the die's edge margin"
  }
  set rows [expr {int(floor(($die_height - 2 * $bump_edge - $column_pitch) / $bump_pitch)) + 1}]
  set first_row [expr {($die_height - ($rows - 1) * $bump_pitch - $column_pitch) / 2.0}]
  set sites {}
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_column + $column * $column_pitch}]
    for {set row 0} {$row < $rows} {incr row} {
      lappend sites [list $net $x [expr {$first_row + $row * $bump_pitch + ($column % 2) * $column_pitch}]]
    }
  }
  return $sites
}

# the centres of the partition instances, in um along x
proc engine_centres {} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lz_engine"} {
      set box [$inst getBBox]
      lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {[llength $centres] != 8} {
    error "expected 8 lz_engine instances, found [llength $centres]"
  }
  return $centres
}
