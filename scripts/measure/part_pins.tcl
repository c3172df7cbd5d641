set corner $::env(MEASURE_CORNER)
set action $::env(MEASURE_PINS_ACTION)

# The partition's Liberty view holds scalar setup and hold arcs, written at one input
# transition for each bound, so the edges that the top delivers to the partition pins must
# lie between them. They are read in the top's own timing, through the partition's view.
if {[catch {
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  read_liberty $::env(MEASURE_PART_LIB)
  read_verilog $::env(MEASURE_TOP_V)
  link_design crb_top
  source [file join [file dirname [file normalize [info script]]] corner_spef.tcl]
  read_spef [corner_spef $::env(MEASURE_TOP_SPEF) $corner]
  set ::clock_tree_built 1
  read_sdc constraints/crb_top_func.sdc

  # EDGES AT THE PARTITION PINS
  # Each port gets its slowest and fastest edge over the four instances and both directions.
  # A bus is kept as one entry.
  set edges {}
  foreach pin [get_pins u_part?/*] {
    if {[get_property $pin direction] ne "input"} { continue }
    set port [regsub {\[\d+\]$} [regsub {^u_part\d/} [get_full_name $pin] ""] ""]
    if {$port in {VDD VSS}} { continue }
    set values {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value < 1e6} { lappend values $value }
    }
    if {$values eq ""} { error "no edge at [get_full_name $pin]" }
    if {[dict exists $edges $port]} {
      lappend values {*}[dict get $edges $port]
    }
    dict set edges $port [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
} message]} {
  puts "ERROR: $message"
  puts "PART PINS FAIL: edges at $corner could not be measured"
  exit 1
}

# WRITE
# The bounds for the next build of the top. A clock edge comes from the pin buffer beside
# each partition and is widened by 10 ps each way. A data edge moves with every placement of
# the top (up to 70% between two builds), so its bound is the ceiling that the views hold as
# the pins' maximum transition, and hold arcs keep an ideal edge.
if {$action eq "write"} {
  set ceiling $::env(MEASURE_PINS_CEILING)
  set stream [open $::env(MEASURE_PINS_OUT) w]
  dict for {port range} $edges {
    lassign $range low high
    if {$port eq "clk_core"} {
      set low [expr {floor(($low - 0.010) * 1000) / 1000}]
      set high [expr {ceil(($high + 0.010) * 1000) / 1000}]
    } else {
      set low 0.0
      set high $ceiling
    }
    puts $stream [format "    %-12s {%.3f %.3f}" $port $low $high]
  }
  close $stream
  puts "PART PINS: [dict size $edges] ports measured at $corner"
  exit 0
}

# CHECK
# Every measured edge must lie inside the bounds that the views were written with.
source $::env(MEASURE_PINS_BOUNDS)
set bounds [dict get $part_pin_edges $corner]
set failures 0
puts [format "%-12s %9s %9s %9s %9s" port low high "view low" "view high"]
dict for {port range} $edges {
  lassign $range low high
  if {![dict exists $bounds $port]} {
    puts "FAIL part_pins_${corner}_$port: no bound in the views"
    incr failures
    continue
  }
  lassign [dict get $bounds $port] bound_low bound_high
  puts [format "%-12s %9.3f %9.3f %9.3f %9.3f" $port $low $high $bound_low $bound_high]
  if {$low < $bound_low || $high > $bound_high} {
    puts [format "FAIL part_pins_%s_%s: edges %.3f to %.3f ns outside %.3f to %.3f ns" \
      $corner $port $low $high $bound_low $bound_high]
    incr failures
  }
}
if {$failures > 0} {
  puts "PART PINS FAIL: $failures ports at $corner outside the views' edges"
  exit 1
}
puts "PART PINS PASS: [dict size $edges] ports at $corner inside the views' edges"
exit 0
