# Hold cells that the tree stage put straight behind an input port's buffer are taken out, since
# they delay every path from the port: on m_axis_tready one HB4 of 132 ps, ahead of the fanout to
# the 300 egress enables, cost 143 ps of setup. The hold repair below keeps its setup margin and
# puts delay on the short paths alone.
set port_hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set from_port [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match input* [[$iterm getInst] getName]]} {
      set from_port 1
    }
  }
  if {$from_port} {
    lappend port_hold_cells [$inst getName]
  }
}
if {[llength $port_hold_cells] > 0} {
  remove_buffers {*}$port_hold_cells
}
puts "hold cells behind input ports removed: [llength $port_hold_cells]"
