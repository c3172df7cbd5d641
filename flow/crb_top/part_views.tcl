set database $::env(CRB_PART_DB)
set stage $::env(CRB_PART_STAGE)
set corner $::env(CRB_VIEW_CORNER)
set views $::env(CRB_PART_VIEWS)
file mkdir $views

# DESIGN AND ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, every view
# gets the slow corner's clock-to-output.
# An early view's session reads the early copies of the cell library (CRB_EARLY_LIB_DIR).
set scripts [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  scripts measure]
source $scripts/early_view.tcl
set early [expr {[info exists ::env(CRB_EARLY_LIB_DIR)] && $::env(CRB_EARLY_LIB_DIR) ne ""}]
read_db $database
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty [early_view_library $library]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK AND INPUT EDGES
# Only the clock is constrained, with no case analysis, so the model keeps the functional and
# the scan arcs. Drivers and derates are left out, because the top times its own drivers and
# applies its own derates to these arcs.
source $scripts/view_boundary.tcl
if {[catch {apply_view_boundary crb_part all $corner [expr {$stage in {cts route final}}] $early} message]} {
  utl::error FLW 52 "Partition view boundary: $message"
}

# PARASITICS
# extract_parasitics keeps its result inside the extractor, so the timer sees only pin loads
# until the SPEF is read back. Views written without that were up to 1.2 ns early at slow.
if {$stage in {route final}} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $views/crb_part_$corner.spef
  write_spef $spef
  source $scripts/corner_spef.tcl
  set corner_parasitics [corner_spef $spef $corner]
  read_spef $corner_parasitics
  file delete $spef $corner_parasitics

  # Only drivers with nothing to drive may lack parasitics (clock load cells, unused SRAM
  # outputs).
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    utl::error FLW 51 "Unreadable parasitic annotation report."
  }
  set loaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      incr loaded
    }
  }
  if {$loaded > 0 || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    utl::error FLW 51 "Partition parasitics missing on $loaded loaded nets: $annotation"
  }
  puts "Parasitics read back: $unannotated unannotated drivers, none with a load."
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
# The setup arcs hold only up to the ceiling of the edge bounds, so every data input carries
# it as its maximum transition, which the top's repair and sign-off then hold.
source [file join [file dirname [file normalize [info script]]] part_edges.tcl]
set view $views/crb_part_$corner.lib

# EARLY VIEW
# Written after the corner's late view, whose lines it keeps apart from the clock-to-output
# tables (scripts/measure/early_view.tcl).
if {$early} {
  if {![file readable $view]} {
    utl::error FLW 55 "The early view needs the late view $view first."
  }
  write_timing_model -library_name crb_part_${corner}_early $views/crb_part_${corner}_early.written
  set merged [early_view_merge $view $views/crb_part_${corner}_early.written \
    $views/crb_part_${corner}_early.lib crb_part_${corner}_early]
  file delete $views/crb_part_${corner}_early.written
  puts "Early view: $merged clock-to-output tables from the early session."
  exit
}

write_timing_model -library_name crb_part_$corner $view.written
set input [open $view.written r]
set output [open $view w]
set pin ""
set limited 0
while {[gets $input line] >= 0} {
  puts $output $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
    continue
  }
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {"" clk_core VDD VSS}} {
    puts $output "${indent}max_transition : $part_pin_ceiling;"
    incr limited
  }
}
close $input
close $output
file delete $view.written
if {$limited == 0} {
  utl::error FLW 54 "No input pin of $view got a maximum transition."
}

if {$corner ne "typ"} {
  exit
}

# SUPPLY LAYER CHECK
# The partition's TopMetal1 holds only its supply straps, which are its pins. Every other
# TopMetal1 shape must lie inside a strap's width, so that a top strap over it joins its own
# net. Signal wires stop at Metal5, which the partition's sign-off checks.
set block [ord::get_db_block]
set spans {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend spans [list $net [$box xMin] [$box xMax]]
      }
    }
  }
}

proc covered {spans net x_min x_max} {
  foreach span $spans {
    lassign $span span_net span_min span_max
    if {$span_net eq $net && $x_min >= $span_min && $x_max <= $span_max} {
      return 1
    }
  }
  return 0
}

set strays 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # A via is judged by its whole outline, which holds its TopMetal1 enclosure.
      set layers {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend layers [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
      } else {
        lappend layers [[$box getTechLayer] getName]
      }
      if {"TopMetal1" ni $layers} {
        continue
      }
      if {![covered $spans [$net getName] [$box xMin] [$box xMax]]} {
        incr strays
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
    incr strays
  }
}
if {$strays > 0} {
  utl::error FLW 50 "Partition has $strays TopMetal1 shapes outside its supply straps."
}

# ABSTRACT
# The writer covers every used layer with an obstruction. On TopMetal1 that would hide the
# supply pins under it, so the TopMetal1 obstruction is removed after the check above.
set bloated $views/crb_part.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set input [open $bloated r]
set output [open $views/crb_part.lef w]
set in_obstruction 0
set skip 0
while {[gets $input line] >= 0} {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [string match "LAYER *" $words]} {
    set skip [string equal $words "LAYER TopMetal1 ;"]
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
    set skip 0
  }
  if {!$skip} {
    puts $output $line
  }
}
close $input
close $output
file delete $bloated
