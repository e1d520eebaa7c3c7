# Each branch's sinks are brought to the partitions' mean sink arrival at the slow corner: the
# partition clock pins' arrival plus the partition's own mean insertion from its routed run.
# A branch that arrives early gets buffers ahead of its tap, one at a time. The centre channel's
# branch is short and takes the most (about ten at SS).
set block [ord::get_db_block]
set channel [open $::env(BUILD_DIR)/lz_engine/reports/route.rpt]
set text [read $channel]
close $channel
if {![regexp -line {^insertion_mean_ss_ps\s+(\S+)} $text -> partition_insertion]} {
  error "no insertion_mean_ss_ps in the partition's route report"
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}


# sinks of each branch, by walking the clock nets down from its tap
proc branch_sinks {region} {
  set front [get_nets -of_objects [get_pins clock_tap_$region/Y]]
  set sinks {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend next [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
        } else {
          lappend sinks $pin
        }
      }
    }
    set front $next
  }
  return $sinks
}

estimate_parasitics -placement
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == lz_engine"] -filter "name == clk"]
set target [expr {[mean_arrival $partition_pins] + $partition_insertion}]
puts [format "clock balance: partition pins %.1f ps, partition insertion %.1f ps, target %.1f ps" \
  [mean_arrival $partition_pins] $partition_insertion $target]

set delay_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set added 0
if {![info exists ::clock_branch_regions]} {
  error "no clock branches from the tree stage's first hook"
}
foreach region $::clock_branch_regions {
  set sinks [branch_sinks $region]
  set arrival [mean_arrival $sinks]
  set tap [$block findInst clock_tap_$region]
  lassign [$tap getLocation] tap_x tap_y
  set step 0
  while {$arrival < $target - $::env(CLOCK_BALANCE_TOLERANCE) && $step < 20} {
    set input [$tap findITerm A]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master clock_delay_${region}_$step]
    $buffer setLocation $tap_x $tap_y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clock_delay_${region}_${step}_out]
    $delayed setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $input connect $delayed
    incr step
    incr added
    estimate_parasitics -placement
    set arrival [mean_arrival $sinks]
  }
  set values {}
  foreach pin $sinks {
    lappend values [get_property $pin arrival_max_rise]
  }
  puts [format "clock balance %s: %d sinks, %d buffers added, mean %.1f ps (%+.1f), %.1f to %.1f ps" $region \
    [llength $sinks] $step $arrival [expr {$arrival - $target}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "clock balance: $added buffers"
