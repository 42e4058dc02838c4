# Engine abstract and timing model

# Load one corner with the partition's view and the extracted wires
# One corner a session, because with several corners loaded the fast model took the slow
# delays.
set corner $::env(HANDOFF_CORNER)
set ::env(TOP_CORNER) $corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [file dirname [info script]]/top/libraries.tcl
read_liberty $::env(TOP_VIEWS)/attn_part_$corner.lib
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Leave out the driving cells
# write_timing_model would add the clock driver's delay to every arc of the model.
set source [open constraints/attn_engine.sdc]
set constraints [read $source]
close $source
set filtered [open $::env(HANDOFF_OUT)/attn_engine_$corner.sdc.tmp w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
read_sdc $::env(HANDOFF_OUT)/attn_engine_$corner.sdc.tmp
file delete $::env(HANDOFF_OUT)/attn_engine_$corner.sdc.tmp

# Write the views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/attn_engine.lef
}
write_timing_model -library_name attn_engine_$corner $::env(HANDOFF_OUT)/attn_engine_$corner.lib
puts "handoff: attn_engine views at the $corner corner in $::env(HANDOFF_OUT)"
