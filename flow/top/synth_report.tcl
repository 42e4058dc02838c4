# Top synthesis summary

set source [open [lindex $argv 0]]
set lines [split [read $source] \n]
close $source

# Count cells by type over the whole hierarchy, from the top module's own section on
set section ""
set types {}
foreach line $lines {
  if {[regexp {^=== (.+) ===} $line -> section]} {
    continue
  }
  if {$section ne "design hierarchy" && [regexp {^\s+(\d+)\s+[\d.E+-]+\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell]} {
    dict incr types $cell $count
  }
}

# Report the modules under the top with their submodules
puts [format "%-46s %8s %10s" module cells "area um2"]
set section ""
foreach line $lines {
  if {[regexp {^=== (.+) ===} $line -> section]} {
    continue
  }
  if {$section eq "design hierarchy" && [regexp {^\s+(\d+)\s+([0-9.]+(?:E[+-][0-9]+)?) (\S+)$} $line -> count area name]
      && $name ni {cells submodules}} {
    set module [lindex [split $name {$}] 0]
    set instance [string range $name [string length "$module\$attn_engine."] end]
    if {$module eq "attn_engine"} {
      set instance attn_engine
    }
    puts [format "%-46s %8d %10.1f" "$instance ($module)" $count $area]
  }
}

# Report totals and the threshold mix
set cells 0
set flops 0
set vt {L 0 R 0 SL 0}
dict for {cell count} $types {
  incr cells $count
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops $count
  }
  regexp {_ASAP7_75t_(\w+)$} $cell -> flavor
  dict incr vt $flavor $count
}
puts [format "standard cells %d, flops %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells $flops \
  [dict get $vt L] [dict get $vt R] [dict get $vt SL] [expr {100.0 * [dict get $vt SL] / $cells}]]
