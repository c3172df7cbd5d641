set corner $::env(CRB_ECO_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source [file join [file dirname [file normalize [info script]]] eco_patch.tcl]
source $root/scripts/measure/corner_spef.tcl

# BASE, ONE CORNER
# The partition is timed through its late view, as sign-off times it.
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $root/build/crb_part/views/crb_part_$corner.lib
read_db $::env(CRB_ECO_BASE)
set block [ord::get_db_block]

# The base's extraction renamed the nets that share a buffer's name (scripts/measure/export.tcl).
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
read_spef [corner_spef $::env(CRB_ECO_SPEF) $corner]
set ::clock_tree_built 1
read_sdc $root/constraints/crb_top_func.sdc
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]

# CANDIDATES
set groups {}
set channel [open $::env(CRB_ECO_CANDIDATES) r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[string match "group *" $line]} {
    set group [lindex $line 1]
    dict set groups $group clusters [lrange $line 2 end]
    dict set groups $group lines {}
  } elseif {$line eq "end"} {
    set group ""
  } else {
    dict with groups $group {
      lappend lines $line
    }
  }
}
close $channel

# WIRE ESTIMATE
# A new or rewired net is timed with a wire capacitance per micron of its pins' spanning tree,
# taken from the extracted nets that the candidates tap. A tapped net that only gains pins
# keeps its extracted wire and adds the distance from each new pin to its nearest old one.
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    lappend points [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return $points
}

proc spanning_length {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  set tree [list [lindex $points 0]]
  set rest [lrange $points 1 end]
  set length 0.0
  while {[llength $rest] > 0} {
    set best {}
    set best_index -1
    set index 0
    foreach point $rest {
      foreach node $tree {
        set distance [expr {abs([lindex $point 0] - [lindex $node 0]) + abs([lindex $point 1] - [lindex $node 1])}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set best_index $index
        }
      }
      incr index
    }
    set length [expr {$length + $best}]
    lappend tree [lindex $rest $best_index]
    set rest [lreplace $rest $best_index $best_index]
  }
  return $length
}

proc wire_capacitance {net_name} {
  sta::redirect_string_begin
  report_net -digits 5 $net_name
  set report [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)} $report -> capacitance]} {
    error "no wire capacitance for $net_name"
  }
  return $capacitance
}

set tapped {}
dict for {group settings} $groups {
  foreach line [dict get $settings lines] {
    foreach net_name [regexp -all -inline {=([^ =]+)} $line] {
      if {![string match =* $net_name] && ![string match eco_* $net_name]} {
        lappend tapped $net_name
      }
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "move"} {
      set net [[[$block findInst [lindex $fields 1]] findITerm [lindex $fields 2]] getNet]
      lappend tapped [$net getName]
    }
  }
}
set tapped [lsort -unique $tapped]
set base_wire {}
set base_points {}
set ratios {}
foreach net_name $tapped {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "candidate net $net_name is not in the base"
  }
  set capacitance [wire_capacitance $net_name]
  dict set base_wire $net_name $capacitance
  dict set base_points $net_name [pin_points $net]
  set length [spanning_length [dict get $base_points $net_name]]
  if {$length > 100.0} {
    lappend ratios [expr {$capacitance / $length}]
  }
}
set ratios [lsort -real $ratios]
if {[llength $ratios] < 3} {
  error "too few long tapped nets for a wire estimate"
}
set per_micron [lindex $ratios [expr {[llength $ratios] / 2}]]
puts [format "ECO WIRE %s: %.4f fF/um, median of %d tapped nets" $corner [expr {$per_micron * 1000}] [llength $ratios]]

proc estimate_wires {touched} {
  global base_wire base_points per_micron
  foreach net $touched {
    if {[catch {$net getName} net_name]} {
      continue
    }
    set points [pin_points $net]
    if {[dict exists $base_wire $net_name]} {
      set old [dict get $base_points $net_name]
      set gained 0.0
      set kept 1
      foreach point $old {
        if {$point ni $points} {
          set kept 0
        }
      }
      if {$kept} {
        foreach point $points {
          if {$point in $old} {
            continue
          }
          set best {}
          foreach node $old {
            set distance [expr {abs([lindex $point 0] - [lindex $node 0]) + abs([lindex $point 1] - [lindex $node 1])}]
            if {$best eq {} || $distance < $best} {
              set best $distance
            }
          }
          set gained [expr {$gained + $best}]
        }
        set_load [expr {[dict get $base_wire $net_name] + $per_micron * $gained}] [get_nets $net_name]
        continue
      }
    }
    set_load [expr {$per_micron * [spanning_length $points]}] [get_nets $net_name]
  }
}

proc worst_through {net_name} {
  global path_delay
  set paths [find_timing_paths -through [get_nets $net_name] -path_delay $path_delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# TRIALS
# Each group is applied alone on the base, timed and undone. The report gives the worst
# slack through the group's new nets and through every net it taps.
set report [open $::env(CRB_ECO_REPORT) w]
puts $report [format "%-10s %-12s %10s %10s  %s" group cluster new_ns taps_ns "worst new endpoint"]
foreach net_name $tapped {
  puts $report [format "base       %-12s %10s" $net_name [worst_through $net_name]]
}
dict for {group settings} $groups {
  foreach cluster [dict get $settings clusters] {
    set patch [file join [file dirname $::env(CRB_ECO_REPORT)] trial_$corner.txt]
    set channel [open $patch w]
    foreach line [dict get $settings lines] {
      puts $channel [string map [list @ $cluster] $line]
    }
    close $channel
    set records [eco_read_patch $patch]
    if {[catch {eco_apply $records} touched]} {
      puts $report [format "%-10s %-12s %s" $group $cluster "not applied: $touched"]
      continue
    }
    estimate_wires $touched

    set new_worst {}
    set tap_worst {}
    set endpoint ""
    foreach net $touched {
      set net_name [$net getName]
      set slack [worst_through $net_name]
      if {$slack eq ""} {
        continue
      }
      if {[string match eco_* $net_name]} {
        if {$new_worst eq {} || $slack < $new_worst} {
          set new_worst $slack
          set path [lindex [find_timing_paths -through [get_nets $net_name] -path_delay $path_delay] 0]
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      } elseif {$tap_worst eq {} || $slack < $tap_worst} {
        set tap_worst $slack
      }
    }
    puts $report [format "%-10s %-12s %10.3f %10.3f  %s" $group $cluster $new_worst $tap_worst $endpoint]
    flush $report
    eco_undo
    foreach net $touched {
      if {![catch {$net getName} net_name] && [dict exists $base_wire $net_name]} {
        set_load [dict get $base_wire $net_name] [get_nets $net_name]
      }
    }
  }
}
close $report
puts "ECO CANDIDATES $corner: [dict size $groups] groups timed"
