source $::env(CRB_TOP_FLOW)/frame.tcl
source $::env(CRB_TOP_FLOW)/clock_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(CRB_TOP_TRUNK_CELL)]
set ::trunk_nets {}
set ::trunk_cells {}

proc new_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  # A net named like its driver breaks netlist readers, so the net takes a suffix.
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $output
}

# One straight run of the trunk from x_from to x_to, with a repeater at its start and at every
# step. It returns the net that arrives at x_to.
proc trunk_run {name input x_from x_to y} {
  set length [expr {abs($x_to - $x_from)}]
  set count [expr {max(1, int(ceil($length / $::env(CRB_TOP_TRUNK_STEP))))}]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x_from + ($x_to - $x_from) * $index / double($count)}]
    set net [new_buffer ${name}_$index $::trunk_master $net $x $y]
    lappend ::trunk_nets $net
  }
  return $net
}

proc centre_x {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# SINKS
# Every sink leaves the root nets. The tap gates go to the trunk ends, the output gate to a
# branch of its own, and each core register to the leaf net of the tap nearest to it.
set core_mux [root_mux clk_core]
set cfg_mux [root_mux clk_cfg]
set core_root [[$core_mux findITerm X] getNet]
set cfg_root [[$cfg_mux findITerm X] getNet]
lappend ::trunk_nets $core_root

set tap_gates {}
set tap_x {}
foreach index {0 1 2 3} {
  set gate [clock_gate_of [[partition_inst $index] findITerm clk_core]]
  lappend tap_gates $gate
  lappend tap_x [centre_x $gate]
}
set output [output_gate]

# PARTITION PIN BUFFERS
# The tap gate exists only in size 1, and alone it reached the partition pin with a 0.9 ns
# edge, which put the partition's registers 0.38 ns later than its view says (run
# top-final-3). A strong buffer beside each pin drives the partition instead.
set pin_master [[ord::get_db] findMaster $::env(CRB_TOP_PIN_BUFFER_CELL)]
foreach index {0 1 2 3} {
  set pin [[partition_inst $index] findITerm clk_core]
  set gated [$pin getNet]
  set box [$pin getBBox]
  $pin disconnect
  set net [new_buffer clock_pin_$index $pin_master $gated \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 2.0}]]
  $pin connect $net
}

foreach group {tap0 tap1 tap2 tap3 cfg} {
  set sinks($group) {}
}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  $iterm disconnect
  if {[lsearch -exact $tap_gates $inst] >= 0 || $inst eq $output} {
    continue
  }
  set nearest 0
  foreach index {1 2 3} {
    if {abs([centre_x $inst] - [lindex $tap_x $index]) < abs([centre_x $inst] - [lindex $tap_x $nearest])} {
      set nearest $index
    }
  }
  lappend sinks(tap$nearest) $iterm
}
foreach iterm [$cfg_root getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    lappend sinks(cfg) $iterm
  }
}

# TRUNK
# The trunk runs east along the bottom of the strip from the root multiplexer to the middle
# of the taps, then splits twice, so that every tap sits at the end of runs of equal length
# with equal repeaters.
set gate_y [expr {[lindex [[lindex $tap_gates 0] getLocation] 1] / double($dbu)}]
set row_height [expr {[[[lindex $tap_gates 0] getMaster] getHeight] / double($dbu)}]
set trunk_y [expr {$gate_y + $row_height}]
set root_x [expr {[lindex [$core_mux getLocation] 0] / double($dbu)}]
set pair_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}] \
  [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]]
set middle_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2.0}]

set middle [trunk_run clock_trunk $core_root $root_x $middle_x $trunk_y]
foreach pair {0 1} {
  set branch [trunk_run clock_pair$pair $middle $middle_x [lindex $pair_x $pair] $trunk_y]
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set tap_net($index) [trunk_run clock_tap$index $branch [lindex $pair_x $pair] [lindex $tap_x $index] $trunk_y]
    [[lindex $tap_gates $index] findITerm CLK] connect $tap_net($index)
  }
}

# BRANCHES
# Each group of registers hangs from its own branch buffer, ahead of which the balance step
# after the tree adds delay. The output gate has a branch of its own from the middle of the
# trunk, and the configuration registers one beside their root multiplexer.
set ::leaf_nets {}
proc branch {name input x y} {
  set net [new_buffer clock_branch_$name $::trunk_master $input $x $y]
  lappend ::leaf_nets $net
  return $net
}

foreach index {0 1 2 3} {
  set net [branch tap$index $tap_net($index) [lindex $tap_x $index] [expr {$trunk_y + $row_height}]]
  foreach iterm $sinks(tap$index) {
    $iterm connect $net
  }
}
set cfg_net [branch cfg $cfg_root [expr {$root_x + 2.0}] [expr {$trunk_y + 2 * $row_height}]]
foreach iterm $sinks(cfg) {
  $iterm connect $cfg_net
}
set output_branch [new_buffer clock_branch_output $::trunk_master $middle $middle_x [expr {$trunk_y + $row_height}]]
[$output findITerm CLK] connect $output_branch
lappend ::leaf_nets [[$output findITerm GCLK] getNet]

global_connect
detailed_placement
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
}

# NON-DEFAULT RULE
# The trunk runs are long and shared by every tap, so they get double width and spacing.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREE BELOW THE BRANCHES
# Only the leaf nets get a tree. The trunk already has its own rule, so the tree builder
# applies none.
set leaf_names {}
foreach net $::leaf_nets {
  lappend leaf_names [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none -clk_nets $leaf_names]
puts "crb_top trunk: [llength $::trunk_cells] buffers, leaf nets $leaf_names"
