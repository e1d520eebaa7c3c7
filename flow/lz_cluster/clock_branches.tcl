source [file join [file dirname [info script]] outline.tcl]

# The top's registers and banks hang on one tap at the H-tree root until now. They are split
# into the west band, the east band, the north and south bands and the centre channel, each fed
# from the root by a branch of two buffers like the H-tree's fork and leaf, and the tree builder
# then builds a tree below each branch's tap only.
set block [ord::get_db_block]
set engine_master [[ord::get_db] findMaster lz_engine]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set outline [cluster_outline $engine_width $engine_height]
set array_x [dict get $outline array_x]
set array_east [expr {$array_x + 3 * [dict get $outline column_pitch] + $engine_width}]
set south_edge [dict get $outline south_row_y]
set north_edge [expr {[dict get $outline north_row_y] + $engine_height}]
set channel_south [expr {$south_edge + $engine_height}]
set channel_north [dict get $outline north_row_y]

set top_tap [$block findInst clock_top_tap]
set root [$block findInst clock_root]
if {$top_tap eq "NULL" || $root eq "NULL"} {
  error "no clock_top_tap or clock_root from the trunk"
}
set top_net [[$top_tap findITerm Y] getNet]
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] root_x root_y
set root_x [ord::dbu_to_microns $root_x]
set root_y [ord::dbu_to_microns $root_y]

proc sink_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# sinks by region. Those in the centre channel (the core reset synchronizer and the few registers
# that placement puts between the rows) take a branch of their own: fed from the band branches,
# they were reached across a partition and read up to 92 ps after the partitions' mean sink
# arrival at the tree stage of e9f1045. The few in the channels between columns go to the nearer
# band.
set regions {west east north south middle}
foreach region $regions {
  set region_sinks($region) {}
}
foreach iterm [$top_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [sink_location $iterm] x y
  if {$x < $array_x} {
    set region west
  } elseif {$x > $array_east} {
    set region east
  } elseif {$y >= $channel_south && $y <= $channel_north} {
    set region middle
  } elseif {$y > ($south_edge + $north_edge) / 2.0} {
    set region north
  } else {
    set region south
  }
  lappend region_sinks($region) $iterm
}

# each branch starts with a buffer beside the root, so that the root's net stays as short as the
# H-tree's, and its wire runs to a tap at the centre of its sinks. The west band's branch starts
# one repeater earlier, beside the trunk's last repeater, because its sinks are the farthest from
# the root and its tree the largest; the first placement read it 50 ps late from the root. The
# east band's branch starts beside the east fork of the H-tree, whose wire it shares, since from
# the root its 250 um wire took a repeater and reached the egress registers 37 ps after the
# other branches at FF.
# The bands are long and thin, and a single tree below a tap at a band's centre reached its far
# ends late: at the tree stage of 65861ce the south band's sinks read 506 to 609 ps and the west
# band's 434 to 530 ps, on leaves up to 120 um from their parents. So the west and east bands are
# split at their middle height, and the north and south bands into three parts of equal width;
# each part takes a branch and a tap of its own. On the placement of 65861ce this brought the
# widest spread within a branch at the tree stage from 103 to 43 ps (a scratch run).
set band_parts [dict create west 2 east 2 north 3 south 3]
# The west band's sinks east of its third column of staging banks (in the channel before the
# fourth and beyond it) take branches of their own, split like the band. At global route of
# 811f053 they hung on leaves fed across the banks from the tree's spine in the channel west of
# the second column, and the ingress's lane registers among them read 587 ps against the band's
# earliest 497 ps.
set bank_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    dict set bank_columns [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  }
}
if {[dict size $bank_columns] < 2} {
  error "expected the staging banks in several columns, found [dict size $bank_columns]"
}
set column_starts [lsort -real [dict keys $bank_columns]]
set banks_east [dict get $bank_columns [lindex $column_starts end-1]]
set region_sinks(west_edge) {}
set west_inner {}
foreach iterm $region_sinks(west) {
  if {[lindex [sink_location $iterm] 0] > $banks_east} {
    lappend region_sinks(west_edge) $iterm
  } else {
    lappend west_inner $iterm
  }
}
set region_sinks(west) $west_inner
set regions [linsert $regions 1 west_edge]
dict set band_parts west_edge 2
puts [format "clock branches: %d west band sinks east of the third bank column (x > %.1f um)" [llength $region_sinks(west_edge)] $banks_east]
set parts {}
foreach region $regions {
  if {![dict exists $band_parts $region] || [llength $region_sinks($region)] == 0} {
    lappend parts $region
    continue
  }
  set count [dict get $band_parts $region]
  set axis [expr {$region in {west east west_edge} ? 1 : 0}]
  set coordinates [lmap iterm $region_sinks($region) {lindex [sink_location $iterm] $axis}]
  set low [tcl::mathfunc::min {*}$coordinates]
  set span [expr {max(1e-3, [tcl::mathfunc::max {*}$coordinates] - $low)}]
  for {set part 0} {$part < $count} {incr part} {
    set region_sinks(${region}_$part) {}
  }
  foreach iterm $region_sinks($region) coordinate $coordinates {
    set part [expr {min($count - 1, int(($coordinate - $low) * $count / $span))}]
    lappend region_sinks(${region}_$part) $iterm
  }
  for {set part 0} {$part < $count} {incr part} {
    if {[llength $region_sinks(${region}_$part)] > 0} {
      lappend parts ${region}_$part
      set band_of(${region}_$part) $region
    }
  }
}

set trunk_net [[$root findITerm A] getNet]
set trunk_last [lindex [lmap iterm [$trunk_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
lassign [$trunk_last getLocation] trunk_x trunk_y
set trunk_x [ord::dbu_to_microns $trunk_x]
set trunk_y [ord::dbu_to_microns $trunk_y]
set branch_start(west) [list [expr {$trunk_x - 3.0}] $trunk_y $trunk_net]
set branch_start(west_edge) [list [expr {$trunk_x - 3.0}] [expr {$trunk_y - 6.0}] $trunk_net]
set fork_east [$block findInst clock_fork_east]
lassign [$fork_east getLocation] fork_x fork_y
set branch_start(east) [list [expr {[ord::dbu_to_microns $fork_x] + 3.0}] [ord::dbu_to_microns $fork_y] $root_net]
set branch_start(north) [list [expr {$root_x - 3.0}] $root_y $root_net]
set branch_start(south) [list [expr {$root_x + 3.0}] $root_y $root_net]
set branch_start(middle) [list $root_x [expr {$root_y + 1.5}] $root_net]
# a band's parts start where the band's branch did, a few um apart
set offset [dict create]
foreach part $parts {
  if {[info exists band_of($part)]} {
    set band $band_of($part)
    lassign $branch_start($band) start_x start_y source_net
    set shift [expr {[dict exists $offset $band] ? [dict get $offset $band] : 0.0}]
    set branch_start($part) [list $start_x [expr {$start_y - $shift}] $source_net]
    dict set offset $band [expr {$shift + 2.0}]
  }
}

set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
proc branch_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# the trunk's nets are held against repair; the two that feed branches take them first
$root_net setDoNotTouch 0
$trunk_net setDoNotTouch 0
set ndr [$block findNonDefaultRule clock_trunk]
set ::clock_tree_nets {}
set ::clock_branch_regions {}
foreach region $parts {
  if {[llength $region_sinks($region)] == 0} {
    if {$region eq "middle"} {
      puts "clock branch middle: no sinks in the centre channel, no branch"
      continue
    }
    error "no top clock sinks in the $region region"
  }
  lappend ::clock_branch_regions $region
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $region_sinks($region) {
    lassign [sink_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $region_sinks($region)]
  lassign $branch_start($region) start_x start_y source_net
  set branch_net [branch_buffer clock_branch_$region $master $start_x $start_y $source_net]
  set tap_net [branch_buffer clock_tap_$region $master [expr {$sum_x / $count}] [expr {$sum_y / $count}] $branch_net]
  foreach iterm $region_sinks($region) {
    $iterm disconnect
    $iterm connect $tap_net
  }
  if {$ndr ne "NULL"} {
    $branch_net setNonDefaultRule $ndr
  }
  # The centre channel's sinks hang on its tap alone. A tree below it put its buffers in the north
  # band, since the channel's rows are full, and its two leaf wires ran back over a partition to the
  # reset synchronizer and the merge's middle registers: 133.7 ps of clock slew at TT on the routed
  # top of 16f3458, against the limit of 60. The tap stands in the channel at their centre, about
  # 50 um from the farthest. A channel with more than 32 sinks still gets a tree.
  if {$region ne "middle" || $count > 32} {
    lappend ::clock_tree_nets [$tap_net getName]
  }
  puts [format "clock branch %s: %d sinks, tap at (%.1f, %.1f)" $region $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The H-tree's leaf nets run a few um from the leaf buffers in the centre channel to the two
# partition clock pins beside them. With the trunk's triple-width rule detailed routing of
# 65861ce left 24 violations on M5 where they meet the north partitions' clock pins, so they
# take the default rule.
set leaf_nets 0
foreach inst [$block getInsts] {
  if {[string match clock_leaf_* [$inst getName]]} {
    [[$inst findITerm Y] getNet] setNonDefaultRule NULL
    incr leaf_nets
  }
}
if {$leaf_nets != 4} {
  error "expected 4 clock leaf nets of the H-tree, found $leaf_nets"
}

# the apb clock gets a tree of its own from its port
set apb_clock [$block findBTerm pclk]
if {$apb_clock eq "NULL"} {
  error "no pclk port"
}
lappend ::clock_tree_nets [[$apb_clock getNet] getName]

# the single tap is left without loads
odb::dbInst_destroy $top_tap
odb::dbNet_destroy $top_net
$root_net setDoNotTouch 1
$trunk_net setDoNotTouch 1
