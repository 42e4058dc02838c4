# Partition abstract and timing model

set script_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(TOP_VIEWS)
file mkdir $views
read_db $::env(PART_DB)
set block [ord::get_db_block]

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
read_sdc $views/attn_part_$corner.sdc

# Estimate wires where the partition's cells are placed, not only its taps and macros
set placed 0
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
    incr placed [$inst isPlaced]
  }
}
set placed [expr {$placed > 0.9 * $cells}]
if {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
puts "abstract: [file tail $::env(PART_DB)], corner $corner, placed $placed"

# Write the views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/attn_part.lef
}
write_timing_model -library_name attn_part_$corner $views/attn_part_$corner.lib
