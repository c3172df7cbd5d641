set out $::env(HANDOFF_SDC)
if {![regexp {^(crb_part|crb_top)_(func|shift)_((slow|typ|fast)_\w+)\.sdc$} [file tail $out] -> level mode corner role]} {
  error "cannot tell level, mode and corner from [file tail $out]"
}
# The top's database and both levels' sign-off runs can be named, so that the ECO's hand-off
# reads its own.
set odb build/$level/final.odb
if {$level eq "crb_top" && [info exists ::env(HANDOFF_TOP_ODB)] && $::env(HANDOFF_TOP_ODB) ne ""} {
  set odb $::env(HANDOFF_TOP_ODB)
}
set signoff build/signoff
if {[info exists ::env(HANDOFF_SIGNOFF)] && $::env(HANDOFF_SIGNOFF) ne ""} {
  set signoff $::env(HANDOFF_SIGNOFF)
}
set spef $signoff/$level/parasitics/$corner.spef
foreach file [list $odb $spef] {
  if {![file readable $file]} { error "cannot read $file" }
}

# Exactly the expected number of each replacement must be made, so that a changed project
# SDC stops the generator instead of slipping through unresolved.
proc replace {text pattern replacement count} {
  set made [regsub -all -- $pattern $text $replacement text]
  if {$made != $count} { error "expected $count of /$pattern/, found $made" }
  return $text
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# LIBRARIES
# The same files as the sign-off timing session, which reads the kit's cell libraries.
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $role]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
if {$level eq "crb_top"} {
  read_liberty build/crb_part/views/crb_part_$role.lib
}

# DATABASE AND PARASITICS
read_db $odb
read_spef $spef

# PROJECT CONSTRAINTS
set ::clock_tree_built 1
set mode_file constraints/${level}_$mode.sdc
set ports_file constraints/${level}_ports.sdc
source $mode_file
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# REFERENCE PINS
# The port file calls at_mean_arrival once for each variable that holds a port clock. The
# call is made again here for each clock, after the constraints, to learn the pin it picks.
set ports_text [read_text $ports_file]
set calls [regexp -all -inline {\[at_mean_arrival \$(\w+)\]} $ports_text]
if {![llength $calls]} { error "no at_mean_arrival in $ports_file" }
set reference {}
foreach {call variable} $calls {
  set clock [set ::$variable]
  if {[dict exists $reference $clock]} continue
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "at_mean_arrival gives no reference pin for $clock: $words" }
  dict set reference $clock [get_full_name [lindex $words $at+1]]
}

# TEXT
set reference_note [list "# PORT REFERENCE"]
lappend reference_note \
  "# Port budgets count from the clock arrival at one register, the one nearest the mean arrival" \
  "# of its clock over the block's registers at this corner. This corner's arrivals chose it, so" \
  "# the pin holds for this database and corner only."
dict for {clock pin} $reference {
  lappend reference_note [format "# %s: %s, mean arrival %.3f ns" $clock $pin \
    [mean_clock_arrival $clock]]
}
set ports_text [replace $ports_text {source /opt/signoff/sdc\.tcl\n} "[join $reference_note \n]\n" 1]

foreach {call variable} $calls {
  set clock [set ::$variable]
  set words "\[list -clock \$$variable -reference_pin \[get_pins {[dict get $reference $clock]}\]\]"
  set ports_text [string map [list $call $words] $ports_text]
}
set ports_text [replace $ports_text \
  {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n  (set_propagated_clock \[all_clocks\])\n\}\n} \
  "\\1\n" 1]

set text [read_text $mode_file]
# The mode file reads the port file through a lookup that only the flow needs, so the port
# file's text takes its place.
set lookup {\n(?:#[^\n]*\n)*set constraints_dir [^\n]*\nif [^\n]*\n[^\n]*\n\}\nsource \[file join \$constraints_dir PORTS\]\n}
set lookup [string map [list PORTS [string map {. \\.} [file tail $ports_file]]] $lookup]
set text [replace $text $lookup [string map {\\ \\\\ & \\&} \n\n$ports_text] 1]
set text [replace $text {if \{!\[info exists scan_enable_free\]\} \{\n  (set_case_analysis 0 \[get_ports scan_en\])\n\}\n} \
  "\\1\n" [expr {$mode eq "func"}]]
set text [replace $text {if \{!\[info exists scan_enable_free\] && \[llength \[get_pins -quiet scan_lockup_\*/Q\]\] > 0\} \{\n  (set_false_path -from \[get_clocks clk_core\] -through \[get_pins scan_lockup_\*/Q\] -to \[get_clocks clk_core\])\n\}\n} \
  "\\1\n" [expr {$mode eq "func" && [string match crb_top* [file tail $mode_file]]}]]

foreach word {/opt/ at_mean_arrival clock_tree_built scan_enable_free constraints_dir {info script}} {
  if {[string first $word $text] >= 0} { error "'$word' is left in the hand-off SDC" }
}
if {[regexp {(?n)^\s*source\s} $text]} { error "the hand-off SDC still sources a file" }

# OUTPUT
set database [lindex [exec sha256sum $odb] 0]
set header [list \
  "# Generated by scripts/handoff/sdc_write.tcl (make handoff) from $mode_file" \
  "# and $ports_file for corner $corner of $odb" \
  "# (SHA-256 [string range $database 0 15]). Do not edit."]
set channel [open $out w]
puts $channel [join $header \n]\n
puts -nonewline $channel $text
close $channel
puts "wrote $out"
