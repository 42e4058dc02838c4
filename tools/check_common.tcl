# Shared check procedures

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop with a failure
proc stop {message} {
  puts "$::check_name: FAIL, $message"
  exit 1
}

# Item counts
set pending_items {}
set judged {}
set failures 0
set open_items 0
set unjudged 0

# Read the database named in the environment
proc read_check_db {variable default} {
  set db_file $default
  if {[info exists ::env($variable)]} {
    set db_file $::env($variable)
  }
  if {![file readable $db_file]} {
    stop "cannot read $db_file"
  }
  puts "$::check_name: reading $db_file"
  read_db $db_file
}

# Read the open items
# A failing item listed in signoff/pending under the prefix is reported as open, and a listed
# item that passes fails, so the list cannot go stale.
proc read_pending {prefix} {
  global pending_items
  if {![file exists signoff/pending]} {
    return
  }
  set stream [open signoff/pending]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if {![string match $prefix* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S} [string range $line [string length $prefix] end] -> listed]} {
      stop "cannot read this row of signoff/pending: '$line'"
    }
    lappend pending_items $listed
  }
}

# Judge one item against the open items
proc judge {item passed detail} {
  global failures open_items pending_items judged item_width
  lappend judged $item
  set listed [expr {$item in $pending_items}]
  if {$passed && !$listed} {
    puts [format "PASS  %-*s %s" $item_width $item $detail]
  } elseif {$passed} {
    puts [format "FAIL  %-*s %s (passes, so remove its row from signoff/pending)" $item_width $item $detail]
    incr failures
  } elseif {$listed} {
    puts [format "OPEN  %-*s %s (listed in signoff/pending)" $item_width $item $detail]
    incr open_items
  } else {
    puts [format "FAIL  %-*s %s" $item_width $item $detail]
    incr failures
  }
}

# Report an item that this database cannot show
# With CHECK_FINAL set the database must be the routed one, so such an item fails.
proc not_judged {item reason} {
  global unjudged judged item_width
  if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)} {
    judge $item 0 "not judged: $reason"
  } else {
    lappend judged $item
    puts [format "SKIP  %-*s not judged: %s" $item_width $item $reason]
    incr unjudged
  }
}

# Check that every listed item exists
# With a corner given, an item named for the other corner belongs to that corner's run.
proc check_listed {{corner ""}} {
  global pending_items judged failures item_width
  foreach listed $pending_items {
    if {$listed in $judged} {
      continue
    }
    if {$corner ne "" && [regexp {_(slow|fast)$} $listed -> other] && $other ne $corner} {
      continue
    }
    puts [format "FAIL  %-*s listed in signoff/pending, but this check has no such item" $item_width $listed]
    incr failures
  }
}

# Report the outcome and exit
proc finish {{all_passed "all items passed"}} {
  global failures open_items unjudged
  if {$failures} {
    puts "$::check_name: $failures items failed"
    exit 1
  }
  set summary "no item failed"
  if {$open_items} {
    append summary ", $open_items open as listed in signoff/pending"
  }
  if {$unjudged} {
    append summary ", $unjudged not judged on this database"
  }
  if {$summary eq "no item failed"} {
    set summary $all_passed
  }
  puts "$::check_name: $summary"
  exit 0
}

# Read the standard cell and SRAM libraries of a corner
proc read_corner_libraries {corner} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set corner_tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]]
      if {![llength $files]} {
        stop "no $group $vt library at $corner_tag"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $library_dir/fakeram_256x128.lib
  read_liberty $library_dir/fakeram7_64x256.lib
}

# Judge the threshold mix
# Count logic cells only. Macros, partitions, taps, fillers and decaps are left out, which
# gives the higher share.
proc judge_slvt_share {block} {
  set counts {L 0 R 0 SL 0}
  set other 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      incr other
    }
  }
  set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] + $other}]
  set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
  judge slvt_share [expr {$cells > 0 && $share <= 32.0}] \
    [format "%.1f%% SLVT of %d cells (LVT %d, RVT %d, SLVT %d, other %d; at most 32%%)" $share $cells \
      [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other]
}

# Judge the routing layers of the signal nets
# Every wire shape and via is read. A database without signal wires cannot show the layers.
proc judge_signal_layers {block item limit} {
  set routed 0
  set wrong {}
  set highest 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode == 6} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$opcode == 7} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode in {0 1 2 4 5 8}} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      set level [$layer getRoutingLevel]
      set highest [expr {max($highest, $level)}]
      if {$level > $limit} {
        lappend wrong "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  if {!$routed} {
    not_judged $item "no signal net has a wire (placed database)"
  } else {
    judge $item [expr {![llength $wrong]}] \
      [expr {[llength $wrong] ? "[llength $wrong] nets above M$limit: [join [lrange $wrong 0 4] {; }]" : "$routed routed nets, highest layer M$highest (at most M$limit)"}]
  }
}

# Count the endpoints of scan inputs that are not an SI pin with SE held at 0
# The func constraints take setup off the core scan inputs, and this is the proof: with
# scan_en held at 0, a scan flop samples D, so an SI pin held so carries no func path. Any
# other endpoint, or an SE pin that the case analysis does not hold at 0, counts as a miss.
# The search is flat, since without -flat get_fanout stops at the first module boundary and the
# partitions' scan inputs at the top would reach no endpoint.
proc scan_input_misses {ports} {
  set ends 0
  set misses 0
  foreach port $ports {
    set port_ends [get_fanout -from $port -endpoints_only -flat]
    if {![llength $port_ends]} {
      puts "  [get_full_name $port] reaches no endpoint"
      incr misses
    }
    foreach end $port_ends {
      incr ends
      if {[llength [get_ports -quiet [get_full_name $end]]]} {
        puts "  [get_full_name $port] reaches the port [get_full_name $end]"
        incr misses
        continue
      }
      set enable ""
      foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
          set enable $pin
        }
      }
      set value [expr {$enable eq "" ? "none" : [sta::pin_sim_logic_value $enable]}]
      if {[get_property $end lib_pin_name] ne "SI" || $value ne "0"} {
        puts "  [get_full_name $port] reaches [get_full_name $end] with SE at $value"
        incr misses
      }
    }
  }
  return [list $ends $misses]
}
