source $::env(CRB_TOP_FLOW)/frame.tcl
source $::env(CRB_TOP_FLOW)/clock_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATE ROOTS
# The output stage's gate lies beside its enable logic, far from the root of its tree. The
# buffer that this adds beside it is part of the output branch that is balanced below.
source $::env(CRB_GATE_ROOTS)

# FAR CLOCK SINKS
# The output stage's registers of the four taps lie up to 1.3 mm apart on one leaf net, and
# tap_valid[2], 611 um from its buffer, read a clock edge of 201 ps at typical in run
# signoff-18. Registers this far from their driver get a buffer of their own before the
# output branch is balanced.
source $::env(CRB_FAR_SINKS)

# PARTITION LATENCY
# The partition's slow view gives the range of its internal clock latency from clk_core to
# its registers. The top's registers are balanced to the middle of that range.
proc liberty_latency {path} {
  set text [read [open $path r]]
  set start [string first {pin("clk_core")} $text]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text match value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set part_latency [liberty_latency $::env(CRB_PART_VIEWS)/crb_part_slow.lib]

# CLOCK ARRIVALS
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# The registers below a clock net, through the tree's buffers and any clock gate.
proc leaf_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[leaf_registers [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  return $registers
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set tap_sum 0.0
foreach index {0 1 2 3} {
  set tap_sum [expr {$tap_sum + [arrival [[partition_inst $index] findITerm clk_core]]}]
}
set target [expr {$tap_sum / 4.0 + $part_latency}]
puts [format "crb_top balance: partition latency %.3f ns, target %.3f ns" $part_latency $target]

# BRANCH DELAYS
# Buffers are added ahead of each branch buffer until its registers reach the target, within
# half a buffer's delay. Buffers are used rather than delay cells, so that the added delay
# scales between corners like the partition's own tree.
set delay_cell sg13g2_buf_2
set delay_step 0.1
foreach group {tap0 tap1 tap2 tap3 cfg output} {
  set branch [$block findInst clock_branch_$group]
  set registers [leaf_registers [[$branch findITerm X] getNet]]
  set before [mean_arrival $registers]
  set count 0
  while {$count < 60 && $target - [mean_arrival $registers] >= $delay_step / 2.0} {
    lassign [$branch getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins clock_branch_$group/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_delay_${group}_$count -net_name clock_delay_${group}_$count
    estimate_parasitics -placement
    incr count
  }
  puts [format "crb_top balance: %-8s %4d registers, %.3f ns to %.3f ns with %d cells" $group \
    [llength $registers] $before [mean_arrival $registers] $count]
}

# TEST MODE NET
# test_mode is a constant in both modes, so repair leaves its net alone, and the port's
# driver alone drove the whole block to the root multiplexers and the four partitions
# (2.506 ns of slew at slow against 2.507 in run signoff-1, 3.2 ns once the partition views
# carried their parasitics). A buffer beside the port drives a buffer beside each partition
# pin.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set test_mode_box [[$block findBTerm test_mode] getBBox]
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets test_mode] \
  -location [list [expr {([$test_mode_box xMin] + [$test_mode_box xMax]) / 2.0 / $dbu}] \
    [expr {([$test_mode_box yMin] + [$test_mode_box yMax]) / 2.0 / $dbu}]] \
  -buffer_name test_mode_port_buffer -net_name test_mode_trunk
foreach index {0 1 2 3} {
  set pin [[partition_inst $index] findITerm test_mode]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$pin getName]] -location [pin_location $pin] \
    -buffer_name test_mode_part${index}_buffer -net_name test_mode_part$index
}
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(CRB_TOP_SDC)
source $::env(CRB_RC_CORNERS)
estimate_parasitics -placement

# TIMING REPAIR
# Hold buffers on the AXI4-Lite inputs can push the same paths past their setup limit, so
# the repair runs a second round on the result of the first.
repair_timing_helper
repair_timing_helper
detailed_placement
check_placement -verbose
