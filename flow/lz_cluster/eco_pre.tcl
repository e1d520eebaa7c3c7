# The H-tree's leaf nets run from the leaf buffers in the centre channel to the two partition
# clock pins beside them, a few um each way. With the trunk's triple-width rule, detailed routing
# of 65861ce left 24 violations (18 Rect, 6 Metal) on M5 where those wires meet the north
# partitions' clock pins, since the wide wire has no legal access to the pin. The leaf nets go
# back to the default rule here, and their wires are taken out; a pin is disconnected and
# connected again, so that the incremental global router routes the net anew.
set block [ord::get_db_block]
set leaf_nets 0
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "clock leaf [$inst getName] drives no net"
  }
  $net setNonDefaultRule NULL
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set sink [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  if {$sink eq ""} {
    error "clock leaf net [$net getName] has no sink"
  }
  # the tree's nets are held against repair; the hold is lifted for the edit only
  $net setDoNotTouch 0
  $sink disconnect
  $sink connect $net
  $net setDoNotTouch 1
  incr leaf_nets
}
if {$leaf_nets != 4} {
  error "expected 4 clock leaf nets of the H-tree, found $leaf_nets"
}
puts "eco: $leaf_nets clock leaf nets put back to the default rule and taken out for routing"
