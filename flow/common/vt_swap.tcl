# Threshold swaps that change no wire

# A swap keeps the footprint and pin shapes, so no cell moves and no wire changes. The
# resizer's own swap (repair_timing -sequence vt_swap) crashed in the global router's
# callback from odb::dbInst::swapMaster on a routed partition, so the swaps are made here.
# The procs below use eco_slvt_share and eco_report_slack from flow/eco.tcl.

# Tell a cell of the clock network: one that drives a clock net
# A timing path's pins include its launch clock's buffers, whose swap would move the tree.
proc vt_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The cells off the clock network that drive a pin on a path within slack_max
# Returns a dict from the database's instance name to the timer's name of its output pin on
# the path. The two spell bus indices differently (escaped in the database), so the
# instance is found through the timer; by the timer's name every register was missed.
proc vt_path_cells {block delay corner slack_max} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 2000 \
      -endpoint_path_count 4 -slack_max $slack_max] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || ![$pin is_driver]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && ![vt_on_clock $inst]} {
        dict set cells [$inst getName] [get_full_name $pin]
      }
    }
  }
  return $cells
}

# Swaps for setup
# vt_swap_paths moves each cell off the clock network on every path within setup_margin at
# the given corner one threshold faster (RVT to LVT, LVT to SLVT). It skips a cell with less
# than hold_margin of hold slack at its output, and any swap to SLVT that would take the
# share of SLVT cells past slvt_cap (a fraction). After each round the command reannotate (a
# Tcl script) puts the extracted parasitics back, since the timer estimates the nets of a
# swapped cell again, and any swap whose output then fails hold is taken back. Returns the
# number of cells swapped.
proc vt_swap_paths {block corner setup_margin hold_margin slvt_cap reannotate stage corners
    {max_rounds 6}} {
  lassign [eco_slvt_share $block] slvt cells
  set slvt_limit [expr {int($slvt_cap * $cells)}]
  set db [ord::get_db]
  set swapped_total 0
  for {set round 1} {$round <= $max_rounds
      && [sta::worst_slack -max -corner $corner] < $setup_margin} {incr round} {
    set candidates [vt_path_cells $block max $corner $setup_margin]
    set swapped 0
    set round_swaps {}
    dict for {name pin_name} $candidates {
      set inst [$block findInst $name]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> stem vt]} {
        continue
      }
      set target [expr {$vt eq "R" ? "L" : "SL"}]
      if {$target eq "SL" && $slvt >= $slvt_limit} {
        continue
      }
      set master [$db findMaster ${stem}_ASAP7_75t_$target]
      if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        continue
      }
      set hold [get_property [get_pins $pin_name] slack_min]
      if {$hold ne "" && $hold < $hold_margin} {
        continue
      }
      lappend round_swaps [list $inst [$inst getMaster] $pin_name $target]
      $inst swapMaster $master
      incr swapped
      if {$target eq "SL"} {
        incr slvt
      }
    }
    uplevel #0 $reannotate

    # Swap back the cells whose output fails hold on the extraction
    # Each hold check above reads the timer's estimate for the nets that earlier swaps of
    # the round touched, which can differ from their extraction.
    set reverted 0
    foreach swap $round_swaps {
      lassign $swap inst old_master pin_name target
      set hold [get_property [get_pins $pin_name] slack_min]
      if {$hold ne "" && $hold < 0} {
        $inst swapMaster $old_master
        incr reverted
        incr swapped -1
        if {$target eq "SL"} {
          incr slvt -1
        }
      }
    }
    if {$reverted} {
      uplevel #0 $reannotate
      puts "$stage round $round: $reverted swaps taken back for hold"
    }
    incr swapped_total $swapped
    eco_report_slack "$stage round $round, $swapped cells swapped" $corners
    if {$swapped == 0} {
      break
    }
  }
  puts "$stage: $swapped_total cells swapped"
  return $swapped_total
}

# Swaps of capture registers
# vt_swap_capture moves the capture register of each path still failing setup at the given
# corner one threshold faster. A faster register needs less setup time, where the swaps above
# take only the cells that drive a path. The register's inputs must keep hold_margin of hold,
# and the paths that it launches, which it makes a little faster, must meet hold before and
# after the swap. A swap that fails hold on the extraction is taken back, and no swap to SLVT
# takes the share past slvt_cap. Returns the number of registers left swapped.
proc vt_swap_capture {block corner hold_margin slvt_cap reannotate stage} {
  set db [ord::get_db]
  lassign [eco_slvt_share $block] slvt cells
  set slvt_limit [expr {int($slvt_cap * $cells)}]
  set swaps {}
  # The endpoints' cells are listed before any swap: a swap invalidates the timer's paths, and
  # reading the next path after one crashed in sta::Path::vertex (partition ECO round on
  # repair 4, part-closure-11).
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 200 \
      -endpoint_path_count 1 -slack_max 0] {
    lappend cells [[$path_end pin] instance]
  }
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> stem vt]} {
      continue
    }
    set target [expr {$vt eq "R" ? "L" : "SL"}]
    if {$target eq "SL" && $slvt >= $slvt_limit} {
      continue
    }
    set master [$db findMaster ${stem}_ASAP7_75t_$target]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    set held 1
    foreach pin [get_pins -of_objects $cell] {
      set hold [get_property $pin slack_min]
      set need [expr {[get_property $pin direction] eq "input" ? $hold_margin : 0}]
      if {$hold ne "" && $hold < $need} {
        puts [format "%s: %s kept, hold %.1f ps at %s" $stage [get_full_name $cell] $hold [get_full_name $pin]]
        set held 0
      }
    }
    if {$held} {
      lappend swaps [list $inst [$inst getMaster] $cell]
      $inst swapMaster $master
      if {$target eq "SL"} {
        incr slvt
      }
    }
  }
  uplevel #0 $reannotate

  # Take back a swap that fails hold on the extraction
  set reverted 0
  foreach swap $swaps {
    lassign $swap inst old_master cell
    foreach pin [get_pins -of_objects $cell] {
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold < 0} {
        $inst swapMaster $old_master
        incr reverted
        break
      }
    }
  }
  if {$reverted} {
    uplevel #0 $reannotate
  }
  puts "$stage: [llength $swaps] capture registers swapped, $reverted taken back for hold"
  return [expr {[llength $swaps] - $reverted}]
}

# Swaps for hold
# vt_swap_hold moves each cell off the clock network on every path within hold_margin of
# hold at the given corner one threshold slower (SLVT to LVT, LVT to RVT). It skips a cell
# with less than setup_keep of setup slack at its output, and takes back any swap whose
# output then fails setup on the extraction. Returns the number of cells swapped.
proc vt_swap_hold {block corner hold_margin setup_keep reannotate stage corners {max_rounds 4}} {
  set db [ord::get_db]
  set swapped_total 0
  for {set round 1} {$round <= $max_rounds
      && [sta::worst_slack -min -corner $corner] < $hold_margin} {incr round} {
    set candidates [vt_path_cells $block min $corner $hold_margin]
    set round_swaps {}
    dict for {name pin_name} $candidates {
      set inst [$block findInst $name]
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> stem vt]} {
        continue
      }
      set master [$db findMaster ${stem}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
      if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        continue
      }
      set setup [get_property [get_pins $pin_name] slack_max]
      if {$setup eq "" || $setup < $setup_keep} {
        continue
      }
      lappend round_swaps [list $inst [$inst getMaster] $pin_name]
      $inst swapMaster $master
    }
    uplevel #0 $reannotate
    set reverted 0
    foreach swap $round_swaps {
      lassign $swap inst old_master pin_name
      set setup [get_property [get_pins $pin_name] slack_max]
      if {$setup ne "" && $setup < 0} {
        $inst swapMaster $old_master
        incr reverted
      }
    }
    if {$reverted} {
      uplevel #0 $reannotate
      puts "$stage hold round $round: $reverted swaps taken back for setup"
    }
    set swapped [expr {[llength $round_swaps] - $reverted}]
    incr swapped_total $swapped
    eco_report_slack "$stage hold round $round, $swapped cells swapped" $corners
    if {$swapped == 0} {
      break
    }
  }
  puts "$stage: $swapped_total cells swapped for hold"
  return $swapped_total
}

# Swaps for slew
# vt_swap_slew moves the driver of each net with a pin over target_ps of slew one threshold
# faster, with the same skips as vt_swap_paths: the clock network, hold_margin of hold at the
# driver's output and slvt_cap. A faster threshold drives the same wire with a sharper edge.
# target_ps is set as the design's max_transition for the check, under the Liberty limit, to
# leave room for the difference between this extraction and sign-off's. Returns the number
# of cells swapped.
proc vt_swap_slew {block target_ps hold_margin slvt_cap reannotate report stage corners
    {max_rounds 3}} {
  lassign [eco_slvt_share $block] slvt cells
  set slvt_limit [expr {int($slvt_cap * $cells)}]
  set db [ord::get_db]
  set_max_transition $target_ps [current_design]
  set swapped_total 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set drivers {}
    set pattern {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)}
    # The report spells names as the timer does, so the pins and their drivers are found
    # through the timer; the database spells bus indices escaped, and a lookup by the
    # report's name there missed every pin of an instance with a bus index in its name.
    foreach {line pin_name} [regexp -all -line -inline $pattern $text] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        if {[get_ports -quiet $pin_name] ne ""} {
          continue
        }
        error "$stage: the slew report names $pin_name, which the timer does not find"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [[sta::sta_to_db_inst [$driver instance]] getName] [get_full_name $driver]
      }
    }
    set round_swaps {}
    dict for {name pin_name} $drivers {
      set inst [$block findInst $name]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> stem vt]} {
        continue
      }
      set target [expr {$vt eq "R" ? "L" : "SL"}]
      if {$target eq "SL" && $slvt >= $slvt_limit} {
        continue
      }
      set master [$db findMaster ${stem}_ASAP7_75t_$target]
      if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        continue
      }
      set hold [get_property [get_pins $pin_name] slack_min]
      if {$hold ne "" && $hold < $hold_margin} {
        continue
      }
      lappend round_swaps $name
      $inst swapMaster $master
      if {$target eq "SL"} {
        incr slvt
      }
    }
    uplevel #0 $reannotate
    incr swapped_total [llength $round_swaps]
    eco_report_slack "$stage slew round $round, [llength $round_swaps] drivers swapped" $corners
    if {![llength $round_swaps]} {
      break
    }
  }
  report_check_types -max_slew -violators > $report
  puts "$stage: $swapped_total drivers swapped for slew"
  return $swapped_total
}
