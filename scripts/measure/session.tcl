# LIBRARIES
# One corner per session, so that every arrival comes from one set of tables.
set corner $::env(MEASURE_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
# An early view's session names the early copies of the cell library in CRB_EARLY_LIB_DIR.
source [file join [file dirname [file normalize [info script]]] early_view.tcl]
read_liberty [early_view_library \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# NETLISTS AND PARASITICS
source [file join [file dirname [file normalize [info script]]] corner_spef.tcl]
# A folder in place of a SPEF file is a sign-off run's parasitics folder. It holds one
# extraction for each corner with that corner's capacitance scale already applied, so the
# file is read as it is, and the reading is held to stricter rules further down.
set signoff_parasitics 0
proc level_spef {path} {
  global corner cell_corner signoff_parasitics
  if {![file isdirectory $path]} {
    return [corner_spef $path $corner]
  }
  set signoff_parasitics 1
  set file [file join $path $cell_corner.spef]
  if {![file readable $file]} { error "cannot read $file" }
  return $file
}

# Every reader message about a sign-off SPEF names a node or net that the netlist does not
# hold, which would leave a wire out of timing without stopping the session.
proc read_level_spef {file args} {
  global signoff_parasitics
  if {!$signoff_parasitics} {
    read_spef {*}$args $file
    return
  }
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} { error $message }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings > 0} { error "$warnings warnings while reading $file" }
}

# With a top netlist the partition netlist is linked under each of its four instances, and
# its parasitics are read once for every instance. Without one the partition stands alone.
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach file [list $::env(MEASURE_PART_V) $::env(MEASURE_PART_SPEF)] {
  if {![file readable $file]} { error "cannot read $file" }
}
if {$::env(MEASURE_TOP_V) ne ""} {
  foreach file [list $::env(MEASURE_TOP_V) $::env(MEASURE_TOP_SPEF)] {
    if {![file readable $file]} { error "cannot read $file" }
  }
  read_verilog $::env(MEASURE_TOP_V)
  read_verilog $::env(MEASURE_PART_V)
  link_design crb_top
  read_level_spef [level_spef $::env(MEASURE_TOP_SPEF)]
  set part_spef [level_spef $::env(MEASURE_PART_SPEF)]
  foreach partition $partitions {
    # Coupling capacitors that the partition's SPEF lists at a port node are dropped
    # unless coupling is kept, which leaves its boundary nets up to 8 fF light.
    read_level_spef $part_spef -keep_capacitive_coupling -path $partition
  }
  set design crb_top
} else {
  read_verilog $::env(MEASURE_PART_V)
  link_design crb_part
  read_level_spef [level_spef $::env(MEASURE_PART_SPEF)]
  set design crb_part
}

# A net whose parasitics were read only in part would be timed with a broken wire.
sta::redirect_string_begin
report_parasitic_annotation {*}[expr {$signoff_parasitics ? "-report_unannotated" : ""}]
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read report_parasitic_annotation"
}
if {$partial > 0} {
  error "$partial nets have part of their parasitics"
}

# Sign-off annotates every loaded net. A driver without parasitics passes only when nothing
# loads its net (spare cells, unused SRAM outputs).
if {$signoff_parasitics} {
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> count list]} {
    error "cannot read the unannotated drivers of report_parasitic_annotation"
  }
  set drivers {}
  foreach line [split [string trim $list] \n] {
    lappend drivers [string trim $line]
  }
  if {$count == 0} { set drivers {} }
  if {[llength $drivers] != $count} {
    error "report_parasitic_annotation lists [llength $drivers] of $count unannotated drivers"
  }
  set loaded 0
  foreach name $drivers {
    # A bus bit matches its name as a pattern, a name with brackets only when they are escaped.
    set driver {}
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
      foreach object [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]] {
        if {[get_full_name $object] eq $name} { set driver $object }
      }
    }
    if {$driver eq ""} { error "cannot find the unannotated driver $name" }
    # The fanout holds the driver itself.
    set loads [get_fanout -from $driver -flat -pin_levels 1]
    if {[llength $loads] > 1} {
      puts "unannotated net with [expr {[llength $loads] - 1}] loads, driven by $name"
      incr loaded
    }
  }
  puts "parasitics: $count drivers without parasitics, $loaded of them loaded"
  if {$loaded > 0} { error "$loaded loaded nets have no parasitics" }
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
  read_sdc $sdc
}
