if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]
  set clock [get_clocks $::env(CLOCK_NAME)]
  if {[llength $clock] != 1} {
    error "no clock $::env(CLOCK_NAME)"
  }

  # sinks: register clock pins and the macros' clock pins, the blocks' included
  set sinks [all_registers -clock $clock -clock_pins]
  set macro_cells [get_cells -hierarchical * -filter "ref_name =~ fake*"]
  if {[llength $macro_cells]} {
    foreach pin [get_pins -of_objects $macro_cells -filter "is_clock"] {
      if {[lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "no clock pin of $::env(CLOCK_NAME)"
  }

  # a block copy with fewer sinks, or a register that no clock reaches, would drop out of the figures
  set names [lmap pin $sinks {get_full_name $pin}]
  set copies {}
  foreach block $blocks {
    set inside [llength [lsearch -all -glob $names "[get_full_name $block]/*"]]
    lappend copies [get_full_name $block] $inside
  }
  set most [tcl::mathfunc::max {*}[dict values $copies]]
  dict for {name inside} $copies {
    if {$inside < $most} {
      error "$name has $inside sinks on $::env(CLOCK_NAME), against $most in another copy"
    }
  }
  set unclocked [expr {[llength [all_registers -clock_pins]] - [llength [all_registers -clock [all_clocks] -clock_pins]]}]
  if {$unclocked} {
    error "$unclocked register clock pins have no clock"
  }

  # each arrival midway between early and late, which takes out the symmetric derates
  set latest -1e30
  set earliest 1e30
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]

  # partition clock pins, read at the first cells inside each copy
  set pin_arrivals {}
  foreach block $blocks {
    set name [get_full_name $block]
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name/clk] -filter "direction == input"]
    if {[llength $loads] == 0} {
      error "no cell inside $name on its clock pin"
    }
    lappend pin_arrivals [get_property [lindex $loads 0] arrival_max_rise]
  }
} message]} {
  puts "FAIL clock tree: $message"
  exit 1
}

set failures 0
puts [format "%s partition clock pins: %.1f to %.1f ps over %d copies" $corner [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] [llength $pin_arrivals]]
set verdict [expr {$latest <= $::env(INSERTION_LIMIT_PS) ? "pass" : "FAIL"}]
incr failures [expr {$verdict eq "FAIL"}]
puts [format "%s %s insertion: %.1f ps at most (%s), limit %s ps" $verdict $corner $latest $latest_pin $::env(INSERTION_LIMIT_PS)]
set verdict [expr {$skew <= $::env(SKEW_LIMIT_PS) ? "pass" : "FAIL"}]
incr failures [expr {$verdict eq "FAIL"}]
puts [format "%s %s skew: %.1f ps over %d sinks, %.1f ps (%s) to %.1f ps, limit %s ps" $verdict $corner $skew [llength $sinks] $earliest $earliest_pin $latest $::env(SKEW_LIMIT_PS)]
if {$failures} {
  exit 1
}
