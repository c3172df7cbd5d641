read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $iterm
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]
              || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

# FIRST FLOP OF CHAIN 0 ON SCAN_IN[1]
# Chain 0 then carries chain 1's pattern, which matches no delay of its own pattern.
set first [lindex [scan_loads [[$block findBTerm {scan_in[0]}] getNet]] 0]
if {$first eq ""} {
  utl::error FLW 90 "scan_in\[0\] reaches no scan input."
}
$first disconnect
$first connect [[$block findBTerm {scan_in[1]}] getNet]
puts "scan_broken: [[$first getInst] getName]/SCD moved from scan_in\[0\] to scan_in\[1\]"

write_verilog $::env(SCAN_NETLIST)
