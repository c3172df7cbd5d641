# EARLY VIEW
# A Liberty view has one clock-to-output arc for each output, written from late arrivals.
# Since revision 0.1.4 every input pin of the cell library has a capacitance range, so the
# early clock inside a level runs up to 0.1 ns ahead of the late one, and the late arc reads
# the earliest output that much too late. The early view is written in a session of its
# own, with every capacitance range at its lower end (make early-liberty) and the fastest
# clock edge, and it is used as the minimum library beside the late view (OpenSTA
# read_liberty -min, a minimum library in other timers).
#
# early_view_merge keeps the late view's every line except the delay and transition tables
# of its clock-to-output and through arcs, which come from the early session's view. Setup
# and hold arcs stay the late view's, so that both views carry the same checks and arcs.

proc early_view_tables {file} {
  set delay_types {rising_edge falling_edge combinational combinational_rise combinational_fall}
  set tables {cell_rise cell_fall rise_transition fall_transition}
  set stream [open $file r]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set pin ""
  set related ""
  set type ""
  set table ""
  set index ""
  set keys {}
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((?:template_\d+|scalar)\)} $line -> table]} {
      set index ""
    } elseif {[regexp {^\s*index_\d\(} $line]} {
      append index [string trim $line]
    } elseif {[regexp {^\s*values\(} $line] && $type in $delay_types && $table in $tables} {
      set key [list $pin $related $type $table]
      if {[dict exists $keys $key]} {
        error "$file has two $table tables for $pin from $related ($type)"
      }
      dict set keys $key [list $number $index [string trim $line]]
    }
    incr number
  }
  return [list $lines $keys]
}

proc early_view_merge {late early out library} {
  lassign [early_view_tables $late] late_lines late_keys
  lassign [early_view_tables $early] early_lines early_keys
  if {[lsort [dict keys $late_keys]] ne [lsort [dict keys $early_keys]]} {
    error "$late and $early hold different delay arcs"
  }
  if {[dict size $late_keys] == 0} {
    error "$late holds no clock-to-output or through arc"
  }
  set replace {}
  dict for {key entry} $late_keys {
    lassign $entry number index values
    lassign [dict get $early_keys $key] early_number early_index early_values
    if {$index ne $early_index} {
      error "the $key tables of $late and $early have different indices"
    }
    set indent [lindex [regexp -inline {^\s*} [lindex $late_lines $number]] 0]
    dict set replace $number $indent$early_values
  }
  set stream [open $out.new w]
  set number 0
  set named 0
  foreach line $late_lines {
    if {$number == 0} {
      if {![regsub {^library \(\S+\) \{$} $line "library ($library) \{" line]} {
        close $stream
        error "$late does not start with a library group"
      }
      set named 1
    } elseif {[dict exists $replace $number]} {
      set line [dict get $replace $number]
    }
    puts $stream $line
    incr number
  }
  close $stream
  file rename -force $out.new $out
  return [dict size $replace]
}

# The early Liberty copy for a cell library file of the kit, or the file itself when no
# early folder is named.
proc early_view_library {file} {
  if {![info exists ::env(CRB_EARLY_LIB_DIR)] || $::env(CRB_EARLY_LIB_DIR) eq ""} {
    return $file
  }
  if {![string match sg13g2_stdcell_*.lib [file tail $file]]} {
    return $file
  }
  set copy [file join $::env(CRB_EARLY_LIB_DIR) [file tail $file]]
  if {![file readable $copy]} {
    error "no early copy $copy of $file"
  }
  return $copy
}
