# Hand-off constraints

# Load one level at the slow corner with its extracted wires
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
if {$::env(HANDOFF_LEVEL) eq "attn_part"} {
  source [file dirname [info script]]/part/session.tcl
  read_db $::env(HANDOFF_DB)
  read_spef $::env(HANDOFF_SPEF)
  read_constraints $sdc_file
} else {
  source [file dirname [info script]]/top/libraries.tcl
  read_liberty $::env(TOP_VIEWS)/attn_part_slow.lib
  read_db $::env(HANDOFF_DB)
  read_spef $::env(HANDOFF_SPEF)
  read_sdc constraints/attn_engine.sdc
}

# Write the mode's constraints
# The source SDC picks its mode and the core period from the environment. The written file
# carries the settled values, the case analysis of the mode included.
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: $::env(HANDOFF_LEVEL) $::env(HANDOFF_MODE) constraints in $::env(HANDOFF_SDC)"
