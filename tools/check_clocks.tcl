# Clock tree check

source [file join [file dirname [info script]] check_common.tcl]
set check_name check_clocks
set item_width 24

set level [setting CLOCK_LEVEL part]
set corner [setting CLOCK_CORNER slow]
set development [setting CHECK_DEVELOPMENT 0]
if {$level ni {part top}} {
  stop "CLOCK_LEVEL must be part or top, not '$level'"
}
if {$corner ni {slow fast}} {
  stop "CLOCK_CORNER must be slow or fast, not '$corner'"
}
set design [dict get {part attn_part top attn_engine} $level]
set db_file [setting CLOCK_DB build/$level/final.odb]
set spef_file [setting CLOCK_SPEF build/$level/final_$corner.spef]
set views [setting CLOCK_VIEWS build/top/views]

# Limits in ps, by corner
# Skew is held to 98 ps, 10% of the base period. The insertion delay is held to half of it, so
# that the 5% derates on a boundary path's unshared clock cost at most 5% of it, and the
# boundary spread to the partition's 30 ps early input budget.
set skew_limit [dict get {slow 98 fast 98} $corner]
set insertion_limit [dict get {slow 490 fast 490} $corner]
set spread_limit [dict get {slow 30 fast 30} $corner]

# Check the inputs
if {![file readable $db_file]} {
  stop "cannot read $db_file"
}
if {![file readable $spef_file]} {
  if {!$development} {
    stop "cannot read $spef_file (set CHECK_DEVELOPMENT=1 to estimate wires from placement)"
  }
  puts "check_clocks: development run, no SPEF at $spef_file, wires estimated from placement"
  set spef_file ""
}
set view_file $views/attn_part_$corner.lib
if {$level eq "top" && ![file readable $view_file]} {
  stop "cannot read $view_file"
}
puts "check_clocks: $design at the $corner corner, $db_file, parasitics '$spef_file'"

# Read the open items
read_pending clocks/$design/

# Read the database and the corner's libraries
read_db $db_file
suppress_message STA 1212
read_corner_libraries $corner
if {$level eq "top"} {
  read_liberty $view_file
}
set block [ord::get_db_block]

# Look for a built tree
# Before clock tree synthesis one net feeds thousands of register clock pins. A built tree
# leaves no net with more than 100.
set largest 0
set largest_net ""
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[string tolower [[$iterm getMTerm] getName]] eq "clk" && [$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks > $largest} {
    set largest $sinks
    set largest_net [$net getName]
  }
}
set tree_built [expr {$largest > 0 && $largest <= 100}]
judge tree $tree_built "largest clock net $largest_net feeds $largest clock pins (at most 100 with a tree)"

# Read the constraints and parasitics
set ::env(SIGNOFF_MODE) func
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc constraints/$design.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

if {!$tree_built} {
  puts "check_clocks: no tree, so the clocks stay ideal, every register counts at 0 ps and no figure\
below is judged"
}

# Measure a clock pin
# Returns the earliest early arrival and the latest late arrival of the rising edge in ps, over
# every tag of the clock, counted from the clock's source edge.
proc arrival_window {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set window {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      if {$clock ne $clock_name} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
      if {![dict exists $window $side]} {
        dict set window $side $time
      } else {
        dict set window $side [tcl::mathfunc::$side [dict get $window $side] $time]
      }
    }
    $paths finish
  }
  if {[dict size $window] != 2} {
    return {}
  }
  return [list [dict get $window min] [dict get $window max]]
}

proc extremes {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Sort the register clock pins by clock
# Clock gates are no sinks of the tree. At the top the partitions are counted apart, through
# their views.
set by_clock {}
set windows {}
set partition_pins {}
set memories {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {[string match ICG* $cell]} {
    continue
  }
  if {$cell eq "attn_part"} {
    lappend partition_pins $pin
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set name [get_name [lindex $clocks 0]]
  set window {0.0 0.0}
  if {$tree_built} {
    set window [arrival_window $pin $name]
  }
  if {![llength $window]} {
    incr unclocked
    continue
  }
  dict lappend by_clock $name [get_full_name $pin]
  dict set windows [get_full_name $pin] $window
  if {[string match fakeram* $cell]} {
    dict set memories [get_full_name $pin] 1
  }
}
puts "check_clocks: [tcl::mathop::+ 0 {*}[lmap {clock pins} $by_clock {llength $pins}]] register clock pins\
on [dict keys $by_clock], $unclocked without one clock"
if {![dict exists $by_clock clk]} {
  stop "no register clock pin reached by clk"
}

# Judge each clock's insertion delay and skew
# Skew is taken on the late arrivals and on the early ones, and the larger counts.
dict for {clock pins} $by_clock {
  set early [lmap pin $pins {lindex [dict get $windows $pin] 0}]
  set late [lmap pin $pins {lindex [dict get $windows $pin] 1}]
  lassign [extremes $early] early_min early_max
  lassign [extremes $late] late_min late_max
  set skew [expr {max($late_max - $late_min, $early_max - $early_min)}]
  set detail [format "%d pins, arrival %.1f to %.1f ps, skew %.1f ps (late %.1f, early %.1f)" \
    [llength $pins] $early_min $late_max $skew [expr {$late_max - $late_min}] [expr {$early_max - $early_min}]]
  if {!$tree_built} {
    puts [format "SKIP  %-24s not judged, ideal clock on %d pins" skew_${clock}_$corner [llength $pins]]
    lappend judged skew_${clock}_$corner insertion_${clock}_$corner
    continue
  }
  set ranked [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [dict get $windows $pin] 1]}]]
  puts "check_clocks: $clock earliest at [lindex $ranked 0 0], latest at [lindex $ranked end 0]"

  # Show the flops and the SRAMs apart
  set groups {flops {} SRAMs {}}
  foreach pin $pins {
    dict lappend groups [expr {[dict exists $memories $pin] ? "SRAMs" : "flops"}] $pin
  }
  dict for {group members} $groups {
    if {[llength $members]} {
      lassign [extremes [lmap pin $members {lindex [dict get $windows $pin] 1}]] low high
      puts [format "check_clocks: %s %s late arrival %.1f to %.1f ps" $clock $group $low $high]
    }
  }

  judge skew_${clock}_$corner [expr {$skew <= $skew_limit}] "$detail, at most $skew_limit ps"
  if {$level eq "part"} {
    judge insertion_${clock}_$corner [expr {$late_max <= $insertion_limit}] \
      [format "latest arrival %.1f ps, at most %d ps" $late_max $insertion_limit]
  }
}

# Read the partitions' tree from their view
# The view gives the earliest and latest arrival of the rising edge behind its clock pin. A view
# written from a partition without a tree has none, and the spread then fails unmeasured.
set internal {}
if {$level eq "top"} {
  set stream [open $view_file]
  set text [read $stream]
  close $stream
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $side]
    if {[regexp $pattern $text -> value]} {
      dict set internal $side $value
    }
  }
  if {[dict size $internal] == 2} {
    puts [format "check_clocks: partition view tree %.1f to %.1f ps behind its clock pin" \
      [dict get $internal min] [dict get $internal max]]
  } else {
    judge boundary_spread_$corner 0 "$view_file has no clock tree path on its clock pin"
  }
}

if {$level eq "top" && [dict size $internal] == 2} {
  # Find the top's registers on the partition ports
  set inputs {}
  set outputs {}
  foreach pin $partition_pins {
    set inst [$pin instance]
    foreach port [get_pins -of_objects $inst] {
      set port_name [get_property $port lib_pin_name]
      if {$port_name eq "clk"} {
        continue
      }
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set facing {}
  foreach inst [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
      [get_fanout -from $outputs -endpoints_only -only_cells]] {
    foreach pin [get_pins -of_objects $inst] {
      if {[dict exists $windows [get_full_name $pin]]} {
        dict set facing [get_full_name $pin] 1
      }
    }
  }
  if {![dict size $facing]} {
    stop "no top register found on the partition ports"
  }

  # Judge the spread across the boundary
  set early [lmap pin [dict keys $facing] {lindex [dict get $windows $pin] 0}]
  set late [lmap pin [dict keys $facing] {lindex [dict get $windows $pin] 1}]
  lassign [extremes $early] top_early_min top_early_max
  lassign [extremes $late] top_late_min top_late_max
  if {$tree_built} {
    puts [format "check_clocks: %d top registers on the partition ports, arrival %.1f to %.1f ps" \
      [dict size $facing] $top_early_min $top_late_max]
  }
  foreach pin $partition_pins {
    set window {0.0 0.0}
    if {$tree_built} {
      set window [arrival_window $pin clk]
    }
    if {![llength $window]} {
      stop "clk does not reach [get_full_name $pin]"
    }
    lassign $window pin_early pin_late
    set part_early [expr {$pin_early + [dict get $internal min]}]
    set part_late [expr {$pin_late + [dict get $internal max]}]
    if {$tree_built} {
      puts [format "check_clocks: %-12s clock pin %.1f to %.1f ps, registers %.1f to %.1f ps" \
        [get_full_name $pin] $pin_early $pin_late $part_early $part_late]
    }
    lappend early $part_early
    lappend late $part_late
  }
  lassign [extremes $early] early_min early_max
  lassign [extremes $late] late_min late_max
  set spread [expr {max($late_max - $late_min, $early_max - $early_min)}]
  set detail [format "%.1f ps (late %.1f, early %.1f)" $spread [expr {$late_max - $late_min}] \
    [expr {$early_max - $early_min}]]
  if {$tree_built} {
    judge boundary_spread_$corner [expr {$spread <= $spread_limit}] "$detail, at most $spread_limit ps"
  } else {
    puts [format "SKIP  %-24s not judged, ideal clock on %d top registers and %d partitions" \
      boundary_spread_$corner [dict size $facing] [llength $partition_pins]]
    lappend judged boundary_spread_$corner
  }
}

# Check that every listed item of this corner exists
check_listed $corner
finish
