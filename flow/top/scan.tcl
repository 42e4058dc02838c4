# Top scan insertion

# Swap every DFFHQN for the SDFH of the same drive and threshold, enable on scan_en
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
}

# Name the clock port behind a clock pin, through clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Connect a port bit to a net, creating the port's own net where it has none
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Thread one chain through its flops in order, from scan_in[index] to scan_out[index]
proc scan_thread_chain {index flops} {
  set block [ord::get_db_block]
  set previous [scan_port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      $output connect $previous
    }
  }

  # Take scan_out off its tie cell, and drop the tie cell if nothing else uses it
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $bterm connect $previous
  puts "scan: chain $index has [llength $flops] flops, last [[lindex $flops end] getName]"
}

# Order flops in bands 5.4 um tall, west to east and back, south to north
proc scan_order {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round(5.4 * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Move a synchronizer's first stage off the end of a chain, since a chain must never end on one
proc scan_keep_end_off_synchronizers {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $flops $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain holds only synchronizer first stages"
  }
  set last [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $last]]
}

# Stitch the top's own chains by location: six on clk (20 to 25), one on reg_clk (26)
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains {clk {} reg_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan: [$inst getName] is clocked from '$root', not from clk or reg_clk"
    }
    dict lappend domains $root $inst
  }

  # Split clk's flops west to east into six chains of equal length
  set by_x {}
  foreach inst [dict get $domains clk] {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
  set total [llength $by_x]
  for {set chain 0} {$chain < 6} {incr chain} {
    set first [expr {$chain * $total / 6}]
    set last [expr {($chain + 1) * $total / 6 - 1}]
    set flops [scan_keep_end_off_synchronizers [scan_order [lrange $by_x $first $last]]]
    scan_thread_chain [expr {20 + $chain}] $flops
  }

  set flops [scan_keep_end_off_synchronizers [scan_order [dict get $domains reg_clk]]]
  scan_thread_chain 26 $flops
}
