# Parasitic annotation count

# Count the loaded drivers without parasitics
# A driver whose net has no load, such as a clock tree's dummy load or a tie cell left open,
# is left out, because extraction writes no such net. Returns the names of the unannotated
# loaded drivers and the count of partly annotated ones, and stops on a report line that it
# cannot read.
proc unannotated_loaded_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set sections 0
  set missing {}
  set partial 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      incr sections
      if {$section ne "unannotated"} {
        set partial $count
      }
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne "unannotated"} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "cannot read this line of the parasitic annotation report: '$line'"
    }
    if {$net in {"" NULL}} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads] && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      continue
    }
    lappend missing $name
  }
  if {$sections != 2} {
    error "cannot read the parasitic annotation report: [string range [string trim $annotation] 0 400]"
  }
  return [list $missing $partial]
}
