# Partition abstract and timing model

set script_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(TOP_VIEWS)
file mkdir $views
read_db $::env(PART_DB)
set block [ord::get_db_block]

# Find how far the partition is built
# A routed partition has signal wires and brings its SPEF. A partition with a clock tree has
# buffers on its clock nets. Either is timed with propagated clocks.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree_built $routed
foreach net [$block getNets] {
  if {$tree_built} {
    break
  }
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 1
      break
    }
  }
}
set placed 0
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
    incr placed [$inst isPlaced]
  }
}
set placed [expr {$placed > 0.9 * $cells}]

# Load the corner's cells and the partition constraints
# Leave out set_driving_cell, because write_timing_model would add the clock driver's delay to
# every arc of the model.
source $script_dir/libraries.tcl
set source [open $::env(PART_SDC)]
set constraints [read $source]
close $source
set filtered [open $views/attn_part_$corner.sdc w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
set ::clock_tree_built $tree_built
read_sdc $views/attn_part_$corner.sdc

# Read the wires
# A routed partition brings its extracted SPEF (PART_SPEF, or the database's name with .spef).
# Otherwise wires are estimated where the cells are placed, not only the taps and macros.
if {$routed} {
  set spef [expr {[info exists ::env(PART_SPEF)] ? $::env(PART_SPEF) : "[file rootname $::env(PART_DB)].spef"}]
  if {![file exists $spef]} {
    error "abstract: routed partition without its parasitics, $spef is missing"
  }
  read_spef $spef
} elseif {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
puts "abstract: [file tail $::env(PART_DB)], corner $corner, placed $placed, clock tree $tree_built,\
  routed $routed"

# Write the views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/attn_part.lef
}
set library $views/attn_part_$corner.lib
write_timing_model -library_name attn_part_$corner $library

# Model a partition without a tree as its tree will look from outside
# With an ideal clock the model's arcs start at the clock pin, but the writer still lists the
# delay of the unbuffered clock net as max_clock_tree_path, and gives the pin the load of every
# flop behind it (over 2 pF). The top's tree would then pull the partitions ahead by that delay
# and drive that load, and the top would time them wrongly. So until the partition has a tree,
# the model carries no insertion delay and its clock pin takes the input load of the root
# buffer that the partition's tree starts with (BUFx16f).
if {!$tree_built} {
  set source [open $library]
  set text [read $source]
  close $source
  set pattern {\n\s*timing\(\) \{\n\s*timing_sense : \w+;\n\s*timing_type : (min|max)_clock_tree_path;(\n\s*cell_(rise|fall)\(scalar\) \{\n\s*values\("[-0-9.e]+"\);\n\s*\})+\n\s*\}}
  set removed [regsub -all $pattern $text {} text]
  if {$removed != 2} {
    error "abstract: expected 2 clock tree path groups in $library, found $removed"
  }
  set root_load [get_property [get_lib_pins */BUFx16f_ASAP7_75t_L/A] capacitance]
  set replaced [regsub {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+;} \
    $text "\\1[format %.4f $root_load];" text]
  if {$replaced != 1} {
    error "abstract: no clock pin capacitance in $library"
  }
  set sink [open $library w]
  puts -nonewline $sink $text
  close $sink
  puts "abstract: no clock tree, insertion delay left out and clock pin load set to $root_load"
} else {
  set source [open $library]
  set text [read $source]
  close $source
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $text -> rise fall]} {
    error "abstract: no max_clock_tree_path on the clock pin in $library"
  }
  puts [format "abstract: clock insertion delay %.1f ps rising, %.1f ps falling" $rise $fall]
}
