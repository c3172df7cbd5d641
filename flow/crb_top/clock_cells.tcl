# CLOCK CELL QUERIES
# The clock cells are found through their connections, since flat synthesis renames the
# logic around them.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    }
  }
  return $gates
}

# The gate whose output reaches a partition clock pin.
proc clock_gate_of {part_iterm} {
  set driver [driver_iterm [$part_iterm getNet]]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_slgcp_1]} {
    utl::error FLW 71 "[[$part_iterm getInst] getName]/clk_core is not driven by a clock gate."
  }
  return [$driver getInst]
}

# The one gate that drives no partition.
proc output_gate {} {
  set found {}
  foreach gate [clock_gates] {
    set on_block 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set on_block 1
      }
    }
    if {!$on_block} {
      lappend found $gate
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 72 "Expected one clock gate outside the taps, found [llength $found]."
  }
  return [lindex $found 0]
}

# The register behind a gate's enable pin, and the inverter that a register reset to 1 has
# on its output in this kit.
proc enable_cells {gate} {
  set cells {}
  set net [[$gate findITerm GATE] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      return $cells
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 73 "No enable register found behind [$gate getName]."
}

# The multiplexer that passes a clock port onto its tree.
proc root_mux {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0"} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 74 "No root multiplexer on $port."
}

