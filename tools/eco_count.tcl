# ECO change count

# Read both databases
# The round's database goes into a second database object, so that both stay open.
foreach variable {ECO_BASE ECO_ROUND} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "eco_count: FAIL, $variable names no readable database"
    exit 1
  }
}
puts "eco_count: base $::env(ECO_BASE), round $::env(ECO_ROUND)"
read_db $::env(ECO_BASE)
set round_db [odb::dbDatabase_create]
odb::read_db $round_db $::env(ECO_ROUND)

# List the instances that carry function
# Fillers, decaps and taps are placed again around every change, so they are left out.
proc function_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend connections [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
      [lsort $connections]]
  }
  return $cells
}
set base [function_cells [ord::get_db_block]]
set round [function_cells [[$round_db getChip] getBlock]]

# Sort the changes by kind
# A cell that was resized and moved counts once among the changed instances. A cell whose pins
# were swapped, or that drives or loads a new net, counts as rewired.
set kinds {added removed resized vt_swapped moved rewired}
foreach kind $kinds {
  set count($kind) 0
}
set changed 0
dict for {name now} $round {
  if {![dict exists $base $name]} {
    incr count(added)
    incr changed
    continue
  }
  lassign [dict get $base $name] master location orient connections
  lassign $now now_master now_location now_orient now_connections
  set different 0
  if {$now_master ne $master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
    regsub {_ASAP7_75t_(L|R|SL)$} $now_master {} now_stem
    incr count([expr {$stem eq $now_stem ? "vt_swapped" : "resized"}])
    set different 1
  }
  if {$now_location ne $location || $now_orient ne $orient} {
    incr count(moved)
    set different 1
  }
  if {$now_connections ne $connections} {
    incr count(rewired)
    set different 1
  }
  incr changed $different
}
dict for {name was} $base {
  if {![dict exists $round $name]} {
    incr count(removed)
    incr changed
  }
}

# Judge the share of the base's instances
set instances [dict size $base]
if {$instances == 0} {
  puts "eco_count: FAIL, the base holds no instance with a function"
  exit 1
}
set share [expr {100.0 * $changed / $instances}]
puts "eco_count: by kind: [join [lmap kind $kinds {format "%s %d" $kind $count($kind)}] {, }]"
puts [format "eco_count: %d instances changed, %.2f%% of the base's %d (at most 5%%)" $changed $share $instances]
if {$share > 5.0} {
  puts "eco_count: FAIL, over the 5% budget of changed instances"
  exit 1
}
puts "eco_count: PASS"
