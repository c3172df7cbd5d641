# Reads and applies a metal ECO patch on the loaded top database. A patch line is one of
#   use SPARE MASTER PIN=NET ...   a spare of that master takes these connections
#   move INSTANCE PIN NET          an existing pin leaves its net for another
# A net named eco_* is created by the patch. Every other net must exist in the database.

proc eco_read_patch {path} {
  set records {}
  set channel [open $path r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      use {
        if {[llength $fields] < 4} {
          error "$path:$number: a use line needs a spare, its master and at least one pin"
        }
        set pins {}
        foreach pair [lrange $fields 3 end] {
          if {![regexp {^([A-Z0-9_]+)=(\S+)$} $pair -> pin net]} {
            error "$path:$number: unreadable connection $pair"
          }
          lappend pins $pin $net
        }
        lappend records [list use [lindex $fields 1] [lindex $fields 2] $pins]
      }
      move {
        if {[llength $fields] != 4} {
          error "$path:$number: a move line needs an instance, a pin and a net"
        }
        lappend records [list move {*}[lrange $fields 1 3]]
      }
      default {
        error "$path:$number: unknown patch line: $line"
      }
    }
  }
  close $channel
  if {$records eq {}} {
    error "$path: no patch lines"
  }
  return $records
}

# A spare is free when it is the master the patch names, every input sits on a net that only
# a tie cell drives, and no output is connected.
proc eco_check_spare {name master_name} {
  set block [ord::get_db_block]
  set spare [$block findInst $name]
  if {$spare eq "NULL"} {
    error "spare $name is not in the database"
  }
  set master [[$spare getMaster] getName]
  if {$master ne $master_name} {
    error "spare $name is a $master, not the $master_name that the patch names"
  }
  foreach iterm [$spare getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        error "spare $name is in use: its output $pin drives [$net getName]"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        error "spare $name has its input $pin open"
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[[$other getInst] getMaster] getName]
        }
      }
      if {$drivers ne {sg13g2_tielo} && $drivers ne {sg13g2_tiehi}} {
        error "spare $name is in use: its input $pin is on [$net getName], driven by [join $drivers {, }]"
      }
    }
  }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    error "net $name is not in the database"
  }
  return [odb::dbNet_create $block $name]
}

# Moves one pin and logs the move, so that a trial can be undone.
proc eco_connect {iterm net_name} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  lappend ::eco_undo [list $iterm $old $net]
}

# Database objects, each once, in the order of their names (and types, since a cell and a
# net may share a name). A handle's text is its memory address, so a list sorted as text
# (lsort) changes order from run to run; wires destroyed in such an order left the ECO
# database different in its bytes between two runs on the same inputs (run signoff-9), though
# not in its layout.
proc eco_by_name {objects} {
  set named {}
  foreach object $objects {
    dict set named "[$object getName] [string range $object [string first _p_ $object] end]" $object
  }
  set sorted {}
  foreach name [lsort [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}

proc eco_undo {} {
  set held {}
  foreach entry $::eco_undo {
    lassign $entry iterm old new
    foreach object [list [$iterm getInst] $old $new] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
  }
  set created {}
  foreach entry [lreverse $::eco_undo] {
    lassign $entry iterm old new
    $iterm disconnect
    if {$old ne "NULL"} {
      $iterm connect $old
    }
    if {[string match eco_* [$new getName]]} {
      lappend created $new
    }
  }
  foreach net [eco_by_name $created] {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach object [eco_by_name $held] {
    $object setDoNotTouch 1
  }
  set ::eco_undo {}
}

# Checks every spare first, so a patch is applied whole or not at all. Returns the nets whose
# pins changed, the tie nets that the spares left included.
proc eco_apply {records} {
  set block [ord::get_db_block]
  foreach record $records {
    if {[lindex $record 0] eq "use"} {
      eco_check_spare [lindex $record 1] [lindex $record 2]
    } else {
      lassign $record kind name pin net
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "no pin $pin on $name"
      }
    }
  }

  # The spares and their tie nets are dont_touch. They are released for the edit and held
  # again after it.
  set ::eco_undo {}
  set touched {}
  set held {}
  foreach record $records {
    if {[lindex $record 0] eq "use"} {
      lassign $record kind name master pins
      set inst [$block findInst $name]
      $inst setDoNotTouch 0
      lappend held $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
          [$iterm getNet] setDoNotTouch 0
          lappend held [$iterm getNet]
        }
      }
      foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "spare $name ($master) has no pin $pin"
        }
        eco_connect $iterm $net_name
      }
    } else {
      lassign $record kind name pin net_name
      eco_connect [[$block findInst $name] findITerm $pin] $net_name
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  foreach entry $::eco_undo {
    lassign $entry iterm old new
    lappend touched $new
    if {$old ne "NULL"} {
      lappend touched $old
    }
  }

  # Every new net has exactly one driver and a load.
  foreach net [eco_by_name $touched] {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers > 1 || ($drivers == 0 && [llength [$net getBTerms]] == 0)} {
      error "net [$net getName] has $drivers drivers after the patch"
    }
    if {[string match eco_* [$net getName]] && $loads == 0} {
      error "net [$net getName] has no load after the patch"
    }
  }
  return [eco_by_name $touched]
}

proc eco_used_spares {records} {
  set spares {}
  foreach record $records {
    if {[lindex $record 0] eq "use"} {
      lappend spares [lindex $record 1] [lindex $record 2]
    }
  }
  return $spares
}
