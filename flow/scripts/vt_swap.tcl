# Threshold swaps on a routed database. The R, L and SL flavours of an ASAP7 cell share their
# outline and pin shapes, so a swap changes no placement and no wire: the extraction read before it
# stays valid, and the layout needs no routing after it.

# the flavour one step faster (R to L, L to SL) or slower, or "" where there is none
proc vt_neighbour {master direction} {
  set steps [expr {$direction eq "faster" ? {R L L SL} : {SL L L R}}]
  foreach {from to} $steps {
    if {[string match *_ASAP7_75t_$from $master]} {
      set swapped [string range $master 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$swapped] eq ""} {
        return ""
      }
      return $swapped
    }
  }
  return ""
}

# a cell that may be swapped: a placed standard cell off the clock network, not held by dont_touch
proc vt_swappable {inst} {
  set dbinst [sta::sta_to_db_inst $inst]
  if {$dbinst eq "NULL" || $dbinst eq ""} {
    return 0
  }
  if {[$dbinst isDoNotTouch] || [[$dbinst getMaster] isBlock] || [$dbinst isFixed]} {
    return 0
  }
  foreach iterm [$dbinst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc vt_swap {inst master} {
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

# the cells of a path's data part: its pins run from the endpoint back through the launch clock,
# so the walk stops at the startpoint
proc vt_path_cells {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set insts {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
    if {[get_full_name $pin] eq $start} {
      break
    }
  }
  return $insts
}

# every cell on a setup path under the margin at the corner goes one flavour faster, in rounds
# until no path is under it or no cell on those paths can go faster; returns the swap count
proc vt_swap_setup {corner margin rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set swaps [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                        -slack_max $margin -sort_by_slack -corner $corner] {
      foreach inst [vt_path_cells $path_end] {
        set name [get_full_name $inst]
        if {[dict exists $swaps $name] || ![vt_swappable $inst]} {
          continue
        }
        set master [vt_neighbour [get_property $inst ref_name] faster]
        if {$master ne ""} {
          dict set swaps $name [list $inst $master]
        }
      }
    }
    if {[dict size $swaps] == 0} {
      break
    }
    dict for {name item} $swaps {
      vt_swap {*}$item
    }
    incr total [dict size $swaps]
    puts [format "threshold swaps for setup, round %d: %d cells, setup %.1f ps at %s" $round [dict size $swaps] \
      [sta::worst_slack -max -corner $corner] $corner]
  }
  return $total
}

# Cells on a hold path under the margin at the fast corner go one flavour slower, one at a time, and
# a swap that brings setup at the slow corner under its margin, or makes hold worse, is taken back.
# Returns the swap count.
proc vt_swap_hold {fast slow hold_margin setup_margin} {
  set total 0
  set tried [dict create]
  set setup_floor [expr {min($setup_margin, [sta::worst_slack -max -corner $slow])}]
  # the paths are read in full first, since a swap invalidates the timer's path objects
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $hold_margin -sort_by_slack -corner $fast] {
    lappend candidates [vt_path_cells $path_end]
  }
  foreach path_cells $candidates {
    foreach inst $path_cells {
      set name [get_full_name $inst]
      if {[dict exists $tried $name] || ![vt_swappable $inst]} {
        continue
      }
      dict set tried $name 1
      set old [get_property $inst ref_name]
      set master [vt_neighbour $old slower]
      if {$master eq ""} {
        continue
      }
      set hold_before [sta::worst_slack -min -corner $fast]
      set tns_before [sta::total_negative_slack -min -corner $fast]
      vt_swap $inst $master
      if {[sta::worst_slack -max -corner $slow] < $setup_floor
          || [sta::worst_slack -min -corner $fast] < $hold_before
          || [sta::total_negative_slack -min -corner $fast] < $tns_before} {
        vt_swap $inst $old
      } else {
        incr total
      }
    }
  }
  puts [format "threshold swaps for hold: %d cells, hold %.1f ps at %s" $total [sta::worst_slack -min -corner $fast] $fast]
  return $total
}

# the drivers of pins over their slew limit at the corner go one flavour faster; returns the swap count
proc vt_swap_slew {corner} {
  with_output_to_variable text [list report_check_types -max_slew -violators -corner $corner]
  set total 0
  set seen [dict create]
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      set name [get_full_name $inst]
      if {[dict exists $seen $name] || ![vt_swappable $inst]} {
        continue
      }
      dict set seen $name 1
      set master [vt_neighbour [get_property $inst ref_name] faster]
      if {$master ne ""} {
        vt_swap $inst $master
        incr total
      }
    }
  }
  puts "threshold swaps for slew at $corner: $total drivers"
  return $total
}

# the clock cells ahead of a register's clock pin, nearest first, up to the first cell held by
# dont_touch (the trunk and H-tree) or a block's pin
proc vt_clock_cells {dbinst} {
  set cells {}
  set seen [dict create]
  set current $dbinst
  while {1} {
    set clock_net ""
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_net $net
        break
      }
    }
    if {$clock_net eq ""} {
      break
    }
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]
        || [dict exists $seen [$driver getName]]} {
      break
    }
    dict set seen [$driver getName] 1
    lappend cells $driver
    set current $driver
  }
  return $cells
}

# Hold that the data cells cannot mend: the clock cells ahead of each failing register (below the
# dont_touch trunk and H-tree), and the register itself, go to a faster flavour, so that the capture
# clock arrives earlier and the register's hold time drops. A clock cell moves every sink below it,
# so each swap is kept only where total negative hold slack at the fast corner improves, its worst
# hold gets no worse, setup at the slow corner stays over its margin (or where it was) and hold at
# the slow corner over its margin. The swaps change no placement and no wire. Returns the swap count.
proc vt_swap_clock_hold {fast slow hold_margin setup_margin} {
  set total 0
  set setup_floor [expr {min($setup_margin, [sta::worst_slack -max -corner $slow])}]
  set slow_hold_floor [expr {min($hold_margin, [sta::worst_slack -min -corner $slow])}]
  for {set round 1} {$round <= 2} {incr round} {
    # candidates in full first, since a swap invalidates the timer's path objects
    set candidates {}
    set listed [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $hold_margin -sort_by_slack -corner $fast] {
      set dbinst [sta::sta_to_db_inst [[get_property $path_end endpoint] instance]]
      if {$dbinst eq "NULL" || $dbinst eq ""} {
        continue
      }
      set register [expr {[[$dbinst getMaster] isBlock] ? {} : [list $dbinst]}]
      foreach cell [concat [vt_clock_cells $dbinst] $register] {
        if {![dict exists $listed [$cell getName]]} {
          dict set listed [$cell getName] 1
          lappend candidates [$cell getName]
        }
      }
    }
    set swaps 0
    foreach name $candidates {
      set inst [get_cells -quiet $name]
      if {$inst eq ""} {
        continue
      }
      set old [get_property $inst ref_name]
      set hold_before [sta::worst_slack -min -corner $fast]
      set tns_before [sta::total_negative_slack -min -corner $fast]
      # each faster flavour in turn, since a register's hold time need not fall with each step (an
      # SDFHx2 read worse at L and better at SL than at R); the best one that passes is kept
      set best ""
      set best_tns $tns_before
      set current $old
      while {[set next [vt_neighbour $current faster]] ne ""} {
        vt_swap $inst $next
        set current $next
        set tns [sta::total_negative_slack -min -corner $fast]
        if {$tns > $best_tns
            && [sta::worst_slack -min -corner $fast] >= $hold_before
            && [sta::worst_slack -max -corner $slow] >= $setup_floor
            && [sta::worst_slack -min -corner $slow] >= $slow_hold_floor} {
          set best $next
          set best_tns $tns
        }
      }
      if {$best eq ""} {
        if {$current ne $old} {
          vt_swap $inst $old
        }
      } else {
        if {$best ne $current} {
          vt_swap $inst $best
        }
        incr swaps
        puts [format "clock threshold swap for hold: %s %s to %s, hold %.1f ps at %s" $name $old $best \
          [sta::worst_slack -min -corner $fast] $fast]
      }
    }
    incr total $swaps
    if {$swaps == 0} {
      break
    }
  }
  puts [format "threshold swaps for hold on the capture clock: %d cells, hold %.1f ps at %s" $total \
    [sta::worst_slack -min -corner $fast] $fast]
  return $total
}
