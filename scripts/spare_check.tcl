read_db $::env(CRB_SPARE_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# USED SPARES
# An ECO lists the spares that it took as `use SPARE MASTER PIN=NET ...`. Its other lines
# are comments, blank or `move INSTANCE PIN NET`, and any other line fails the check.
set used_list [expr {[info exists ::env(CRB_SPARE_USED)] ? $::env(CRB_SPARE_USED) : ""}]
set used {}
if {$used_list ne "" && ![file readable $used_list]} {
  fail "cannot read the spare list $used_list"
} elseif {$used_list ne ""} {
  set stream [open $used_list]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "" || [string index $keyword 0] eq "#"} {
      continue
    }
    if {$keyword eq "move" && [llength $words] == 4} {
      continue
    }
    set pins [lrange $words 3 end]
    if {$keyword ne "use" || [llength $pins] == 0 || [lsearch -not -regexp $pins {^[^=]+=[^=]+$}] >= 0} {
      fail "cannot read line $number of $used_list: $line"
      continue
    }
    lassign $words keyword name master
    set inst [$block findInst $name]
    if {[dict exists $used $name]} {
      fail "used spare $name is listed twice"
    } elseif {![string match spare_* $name] || [string match *_tie $name]} {
      fail "used spare $name is not named as a spare"
    } elseif {$inst eq "NULL"} {
      fail "used spare $name is not in the database"
    } elseif {[[$inst getMaster] getName] ne $master} {
      fail "used spare $name is [[$inst getMaster] getName], not $master"
    } else {
      dict set used $name [list $inst $master]
    }
  }
  close $stream
  puts "spares used: [dict size $used] listed in $used_list"
}

# The count in spare_count.tcl takes every cell named spare_*, so each used spare is
# renamed in this session to leave it out. The database is never written.
dict for {name entry} $used {
  if {![[lindex $entry 0] rename used_$name]} {
    fail "used spare $name cannot be set apart as used_$name"
  }
}

source [file join [file dirname [info script]] spare_count.tcl]

# SPARES LEFT PER REGION
proc spare_region {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach tile $::tiles {
    lassign $tile region left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return $region
    }
  }
  return ""
}

if {$used_list ne ""} {
  set remaining {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_tie $name]} {
      dict incr remaining "[spare_region $inst] [[$inst getMaster] getName]"
    }
  }
  set lost {}
  dict for {name entry} $used {
    lassign $entry inst master
    set region [spare_region $inst]
    if {$region eq ""} {
      puts "spares used: $name ($master) lies in no spare region"
    }
    dict lappend lost $region "$name ($master)"
  }
  foreach tile $tiles {
    set region [lindex $tile 0]
    set types {}
    foreach key [lsort [dict keys $remaining "$region *"]] {
      lappend types "[dict get $remaining $key] [lindex $key 1]"
    }
    puts "spares left $region: [join $types {, }]"
    if {[dict exists $lost $region]} {
      puts "spares used $region: [join [dict get $lost $region] {, }]"
    } else {
      puts "spares used $region: none"
    }
  }
}

# VERDICT
if {$failures > 0} {
  puts "SPARE CHECK FAIL ($failures)"
  exit 1
}
puts "SPARE CHECK PASS"
