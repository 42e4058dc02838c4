# Flat timing across the partitions

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] .. flow common annotation.tcl]
set check_name flat_timing

set mode [setting TIMING_MODE func]
set corner [setting TIMING_CORNER slow]
set development [setting CHECK_DEVELOPMENT 0]
set ideal [setting TIMING_IDEAL_CLOCKS 0]
if {$mode ni {func shift}} {
  stop "TIMING_MODE must be func or shift, not '$mode'"
}
if {$corner ni {slow fast}} {
  stop "TIMING_CORNER must be slow or fast, not '$corner'"
}
if {$ideal && !$development} {
  stop "TIMING_IDEAL_CLOCKS needs CHECK_DEVELOPMENT=1, because sign-off times a built tree"
}
set suffix [string toupper $corner]
set top_netlist [setting TOP_NETLIST build/top/final.v]
set part_netlist [setting PART_NETLIST build/part/final.v]
set top_spef [setting TOP_SPEF_$suffix build/top/final_$corner.spef]
set part_spef [setting PART_SPEF_$suffix build/part/final_$corner.spef]
set path_count [setting TIMING_PATHS 5]

# Check the inputs
foreach file [list $top_netlist $part_netlist] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
foreach name {top_spef part_spef} {
  set file [set $name]
  if {![file readable $file]} {
    if {!$development} {
      stop "cannot read $file (TOP_SPEF_$suffix, PART_SPEF_$suffix; set CHECK_DEVELOPMENT=1 to time without it)"
    }
    puts "flat_timing: development run, no SPEF at $file, those nets carry no parasitics"
    set $name ""
  }
}
puts "flat_timing: mode $mode, $corner corner, netlists $top_netlist and $part_netlist"
puts "flat_timing: parasitics '$top_spef' and '$part_spef'"

# Read the corner's libraries
suppress_msg 1212
read_corner_libraries $corner

# Link the engine with its four partitions
read_verilog $part_netlist
read_verilog $top_netlist
link_design attn_engine
# The top's clock tree names its balancing buffers after the partition they feed, so the
# copies are found by their cell.
set copies [lsort [lmap cell [get_cells -filter "ref_name == attn_part" *] {get_name $cell}]]
if {$copies ne {u_part0 u_part1 u_part2 u_part3}} {
  stop "expected attn_part copies u_part0 to u_part3, found '$copies'"
}
puts "flat_timing: linked attn_engine, [llength [get_cells -hierarchical *]] instances"

# Read the constraints
set ::env(SIGNOFF_MODE) $mode
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc constraints/attn_engine.sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
} else {
  puts "flat_timing: development run, clocks left ideal"
}

# Read the parasitics
# Each partition copy takes the partition's SPEF under its own instance path.
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$part_spef ne ""} {
  foreach copy $copies {
    read_spef -path $copy $part_spef
  }
}

# Count the drivers without parasitics
if {$top_spef ne "" || $part_spef ne ""} {
  if {[catch {unannotated_loaded_drivers} result]} {
    stop $result
  }
  lassign $result missing partial
  puts "flat_timing: [llength $missing] loaded drivers without parasitics, $partial partly annotated"
  if {[llength $missing]} {
    puts "  for example [join [lrange $missing 0 9] {, }]"
  }
  if {([llength $missing] || $partial) && !$development} {
    stop "[llength $missing] loaded drivers have no parasitics and $partial are partly annotated"
  }
} else {
  puts "flat_timing: development run, no parasitics read"
}

# Measure setup and hold
set failures 0
set ps 1e12
foreach {check side} {setup max hold min} {
  set worst [expr {$ps * [sta::worst_slack_cmd $side]}]
  set total [expr {$ps * [sta::total_negative_slack_cmd $side]}]
  if {$worst > 1e9} {
    stop "no constrained $check path"
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  puts [format "%s  %-6s %-5s %-4s WNS %8.1f ps  TNS %10.1f ps" $verdict $check $mode $corner $worst $total]
  if {$worst < 0} {
    incr failures
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts "  worst [get_full_name [[[$end path] start_path] pin]] -> [get_full_name [$end pin]]"
  }
}

# Prove the setup exception on the scan inputs
if {$mode eq "func"} {
  set scan_inputs {}
  for {set chain 0} {$chain < 26} {incr chain} {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  }
  lassign [scan_input_misses $scan_inputs] ends misses
  if {$ends == 0} {
    stop "the core scan inputs reach no endpoint"
  }
  set verdict [expr {$misses ? "FAIL" : "PASS"}]
  puts "$verdict  scan   func  $corner [llength $scan_inputs] core scan inputs reach $ends endpoints, $misses not an SI pin held by SE at 0"
  if {$misses} {
    incr failures
  }
}

# Find the registers on either side of the partition ports
# Every partition port is registered, so a path between these sets crosses the boundary.
# Naming the registers by -from and -to keeps the search to their cones, where -through on
# two thousand hierarchical pins took longer than the whole timing.
set inputs [get_pins -of_objects [get_cells $copies] -filter "direction == input && name != clk"]
set outputs [get_pins -of_objects [get_cells $copies] -filter "direction == output"]
set crossings [list \
  into [get_fanin -to $inputs -startpoints_only -only_cells] [get_fanout -from $inputs -endpoints_only -only_cells] \
  out [get_fanin -to $outputs -startpoints_only -only_cells] [get_fanout -from $outputs -endpoints_only -only_cells]]
foreach {direction launch capture} $crossings {
  puts "flat_timing: [llength $launch] registers launch $direction the partitions, [llength $capture] capture"
  if {![llength $launch] || ![llength $capture]} {
    stop "no register found on one side of the partition ports ($direction)"
  }
}

# Report the worst paths across the boundary
foreach {check side} {setup max hold min} {
  foreach {direction launch capture} $crossings {
    set ends [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 [expr {$path_count - 1}]]
    if {![llength $ends]} {
      stop "no $check path $direction the partitions"
    }
    set worst [expr {$ps * [[lindex $ends 0] slack]}]
    puts [format "flat_timing: %s %s the partitions, worst %.1f ps over %d paths:" $check $direction $worst [llength $ends]]
    foreach end $ends {
      set start [get_full_name [[[$end path] start_path] pin]]
      puts [format "  %8.1f ps  %s -> %s" [expr {$ps * [$end slack]}] $start [get_full_name [$end pin]]]
    }
    report_checks -from $launch -to $capture -path_delay $side -format full_clock -fields {slew cap fanout} -digits 1
  }
}

if {$failures} {
  puts "flat_timing: $mode $corner, $failures checks with negative slack"
  exit 1
}
puts "flat_timing: $mode $corner, setup and hold met"
exit 0
