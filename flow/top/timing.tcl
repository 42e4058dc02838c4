# Top timing reports

set top_script_dir [file dirname [info script]]

# Load slow and fast timing with the built tree
# Both corners share one session, so that hold is repaired at the fast corner while setup is
# repaired at the slow one. The partitions come in as their timing views.
proc load_top_timing {} {
  global top_corners
  set top_corners {slow fast}
  uplevel #0 [list source $::top_script_dir/libraries.tcl]
  foreach corner $top_corners {
    read_liberty -corner $corner $::env(TOP_VIEWS)/attn_part_$corner.lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
}

# Read the constraints at a core period in ps
proc set_core_period {period} {
  set ::env(CORE_PERIOD) $period
  read_sdc $::env(TOP_SDC)
}

# Report the tree: skew, register arrival and partition arrival per clock and corner
# Each partition's arrival counts its view's insertion delay (max_clock_tree_path), so it
# compares with the mean arrival at the top's own registers.
proc report_top_clocks {stage} {
  set reports $::env(TOP_BUILD)/reports
  set block [ord::get_db_block]
  puts [format "%s: worst skew %.1f ps, partitions' insertion included" $stage \
    [sta::worst_clock_skew -setup -include_internal_latency]]
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1 \
      > $reports/${stage}_skew_$corner.rpt
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 \
      > $reports/${stage}_latency_$corner.rpt
    foreach clock {clk reg_clk} {
      puts [format "%s: %s %s, mean register arrival %.1f ps" $stage $corner $clock \
        [mean_clock_arrival $clock $corner]]
    }
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "attn_part"} {
        lappend partitions [$inst getName]
      }
    }
    set insertion [top_view_insertion $corner]
    foreach name [lsort $partitions] {
      set pin [sta::get_port_pin_error pin [get_pins $name/clk]]
      set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
      puts [format "%s: %s %s/clk arrival %.1f ps, with the view's insertion %.1f ps" $stage $corner $name \
        $arrival [expr {$arrival + $insertion}]]
    }
  }
}

# Read a partition view's insertion delay in ps, the mean of rise and fall as the tree builder takes it
proc top_view_insertion {corner} {
  set source [open $::env(TOP_VIEWS)/attn_part_$corner.lib]
  set text [read $source]
  close $source
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $text -> rise fall]} {
    return 0.0
  }
  return [expr {($rise + $fall) / 2.0}]
}

# Clock arrival at a pin in ps, at one corner
proc clock_arrival_at {pin_name {corner slow}} {
  set pin [sta::get_port_pin_error pin [get_pins $pin_name]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Offset of a partition's flops from the top's, the mean of the slow and fast corners
# The partition's tree and the top's delay cells scale differently between corners, so a
# balance at the slow corner alone left the partitions up to 138 ps late at the fast one.
# Balancing the mean splits that difference between the corners.
proc partition_offset {name} {
  set offset 0.0
  foreach corner {slow fast} {
    set offset [expr {$offset + [clock_arrival_at $name/clk $corner] + [top_view_insertion $corner] \
      - [mean_clock_arrival clk $corner]}]
  }
  return [expr {$offset / 2.0}]
}

proc latest_offset {partitions} {
  set late -1e9
  foreach inst $partitions {
    set late [expr {max($late, [partition_offset [$inst getName]])}]
  }
  return $late
}

# Report setup at 980 and 943 ps and hold at both corners, with path reports
proc report_top_timing {stage} {
  set reports $::env(TOP_BUILD)/reports
  foreach period {980 943} {
    set_core_period $period
    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap input_pin fanout} -digits 1 > $reports/${stage}_paths_$period.rpt
    puts [format "%s: setup at %d ps (slow), wns %.1f ps, tns %.1f ps" $stage $period \
      [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
    report_checks -path_delay max -scenes slow -group_path_count 1 -format end -digits 1
  }
  set_core_period 980
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap input_pin fanout} -digits 1 > $reports/${stage}_hold_$corner.rpt
    puts [format "%s: hold at %s, wns %.1f ps, tns %.1f ps" $stage $corner \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_electrical.rpt
  puts "$stage: electrical violations in ${stage}_electrical.rpt:\
    [llength [regexp -all -inline -line {VIOLATED} [read_text $reports/${stage}_electrical.rpt]]] lines"
}

proc read_text {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

# Connect new cells to the supplies and check that none is left off
proc connect_supplies {} {
  global_connect
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    error "supplies: $open_pins supply pins are not on VDD or VSS"
  }
}

# Hold the nets from input ports into clock-gate enables, for a hold repair
# A valid input feeds its input clock gates and, through them, registers clocked up to 450 ps
# later. The hold repair buffered the shared input net for the late registers, and the 51 ps
# it added failed setup into the gates (groute 18: aln_valid into its spare gate, -32.3 ps,
# top-closure-7). With those nets held, the buffers go on the branches to the late registers.
# The cone is walked in the database, from each gate's ENA back through combinational cells
# to the input ports. Returns the held nets, for release_nets.

# Tell whether an input port reaches a net through combinational cells alone
proc net_from_input_port {net} {
  global port_reach
  set id [$net getId]
  if {[info exists port_reach($id)]} {
    return $port_reach($id)
  }
  set port_reach($id) 0
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  set reached 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set reached 1
    }
  }
  foreach iterm [$net getITerms] {
    if {$reached || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [net_from_input_port [$input getNet]]} {
        set reached 1
        break
      }
    }
  }
  set port_reach($id) $reached
  return $reached
}

# Collect the nets of a gate enable's cone that an input port reaches
proc gate_cone_nets {net held_var} {
  upvar $held_var held
  if {[dict exists $held [$net getId]] || ![net_from_input_port $net]} {
    return
  }
  dict set held [$net getId] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        gate_cone_nets [$input getNet] held
      }
    }
  }
}

proc hold_gate_inputs {stage} {
  global port_reach
  array unset port_reach
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm ENA]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      gate_cone_nets [$enable getNet] held
    }
  }
  foreach {id net} $held {
    $net setDoNotTouch 1
  }
  puts "$stage: [dict size $held] nets from input ports to clock-gate enables held for hold repair"
  return $held
}

proc release_nets {held} {
  foreach {id net} $held {
    $net setDoNotTouch 0
  }
}
