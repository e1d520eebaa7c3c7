proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file isfile $::env($name)]} {
    error "$name: no file $::env($name)"
  }
  return $::env($name)
}

# with_output_to_variable would swallow an error of its body, so capture by hand
proc captured {name body} {
  upvar 1 $name text
  sta::redirect_string_begin
  catch {uplevel 1 $body} result options
  set text [sta::redirect_string_end]
  return -options $options $result
}

# every input first, so that a missing one stops the run before any reading
set tech_file [input_file FLAT_TECH]
set top_netlist [input_file FLAT_TOP]
set block_netlist [input_file FLAT_BLOCK]
if {$::env(FLAT_PARASITICS) eq "spef"} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set block_spef [input_file FLAT_BLOCK_SPEF]
} elseif {$::env(FLAT_PARASITICS) ne "none"} {
  error "FLAT_PARASITICS is $::env(FLAT_PARASITICS), not spef or none"
}

# libraries of the corner; the macros have a typical view only
source $tech_file
set corner $::env(FLAT_CORNER)
foreach tag {R L SL} {
  foreach lib $tech(lib,$corner,$tag) {
    read_liberty $lib
  }
}
foreach macro $tech(macros) {
  read_liberty $tech(macro_lib,$macro)
}

# the top with each block's netlist in place of its timing model
read_verilog $top_netlist
read_verilog $block_netlist
captured linked { link_design $::env(FLAT_DESIGN) }

# taps, fill and decap have no timing view and may stay black boxes; any other cell would leave a hole
set missing {}
foreach {-> module} [regexp -all -inline {module (\S+) not found} $linked] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module] && [lsearch -exact $missing $module] < 0} {
    lappend missing $module
  }
}
if {[llength $missing]} {
  error "no timing view for [llength $missing] cells of the netlists ([lrange $missing 0 4])"
}
set blocks [get_cells * -filter "ref_name == $::env(FLAT_BLOCK_NAME)"]
if {[llength $blocks] == 0} {
  error "no instance of $::env(FLAT_BLOCK_NAME) in $::env(FLAT_DESIGN)"
}
foreach block $blocks {
  if {[llength [get_cells [get_full_name $block]/*]] == 0} {
    error "[get_full_name $block] links to no netlist"
  }
}

# functional mode: the tester holds scan off
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  if {![file isfile $sdc]} {
    error "FLAT_SDC: no file $sdc"
  }
  captured constrained { read_sdc $sdc }
  if {[regexp -line {^Warning.*not found.*$} $constrained unmatched]} {
    error "$sdc names an object that the flat design lacks ($unmatched)"
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# parasitics: the extracted SPEF of the top and one of the block for each copy, read after the
# constraints because a load set later is not timed until the SPEF is read again
if {$::env(FLAT_PARASITICS) eq "spef"} {
  read_spef $top_spef
  foreach block $blocks {
    read_spef -path [get_full_name $block] $block_spef
  }

  # a driver counts when its net has a load; open outputs (the tree's dummy loads) carry nothing
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found \d+ partially} $annotation -> count listed]} {
    error "no parasitic annotation report"
  }
  set unannotated {}
  foreach name $listed {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers have no parasitics in the SPEFs ([lrange $unannotated 0 4])"
  }
  set parasitics "extracted"
} else {
  set parasitics "none, wires ideal"
}
puts "$::env(FLAT_DESIGN) $corner: [llength $blocks] copies of $::env(FLAT_BLOCK_NAME) linked flat, parasitics $parasitics"
