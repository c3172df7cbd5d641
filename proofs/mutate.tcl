#!/usr/bin/env tclsh

set mutant [lindex $argv 0]
set outdir [lindex $argv 1]

# MUTANTS
# Each edit names the source, a line, the exact text expected there and the lines that replace
# it. The mutated module gets the suffix _mutant, and so does every parent on the path to it,
# so that only the drawn instance changes.
set mutants {
  part101 {
    file rtl/crb_part_bank.sv
    edits {
      {71 "    if (host_writing) begin" "    if (1'b1) begin"}
    }
    parents {{rtl/crb_part_scheduler.sv crb_part_scheduler "  crb_part_bank u_odd ("}}
  }
  part110 {
    file rtl/crb_part_bank.sv
    edits {
      {103 "        older <= remaining[!target] ? !target : target;" ""}
      {105 "    end" "      older <= remaining[!target] ? !target : target;" "    end"}
    }
    parents {{rtl/crb_part_scheduler.sv crb_part_scheduler "  crb_part_bank u_odd ("}}
  }
  part91 {
    file rtl/crb_part_bank.sv
    edits {
      {32 "  assign host_writing = host_slot && host_write;" "  assign host_writing = 1'b0 && host_write;"}
    }
    parents {{rtl/crb_part_scheduler.sv crb_part_scheduler "  crb_part_bank u_even ("}}
  }
  part30 {
    file rtl/crb_part_bank.sv
    edits {
      {92 "    assign remaining[entry] = eligible[entry] && !(serve && head == entry);"
          "    assign remaining[entry] = eligible[entry] && !(serve && 1'b0);"}
    }
    parents {{rtl/crb_part_scheduler.sv crb_part_scheduler "  crb_part_bank u_even ("}}
  }
  top110 {
    file rtl/crb_top_sequencer.sv
    edits {
      {154 "      row_phase <= '0;" ""}
      {163 "      row_phase <= cal_count[2:0] + cal_count[5:3];" ""}
      {172 "  end" "  end" ""
           "  always_ff @(posedge clk or negedge rst_n) begin"
           "    if (!rst_n) begin"
           "      row_phase <= '0;"
           "    end else if (!accept) begin"
           "      row_phase <= cal_count[2:0] + cal_count[5:3];"
           "    end"
           "  end"}
    }
    parents {}
  }
  top1 {
    file rtl/crb_top_sequencer.sv
    edits {
      {163 "      row_phase <= cal_count[2:0] + cal_count[5:3];"
           "      row_phase <= {cal_count[2:1], !cal_count[0]} + cal_count[5:3];"}
    }
    parents {}
  }
}

if {![dict exists $mutants $mutant]} {
  puts stderr "mutate.tcl: no mutant $mutant (known: [dict keys $mutants])"
  exit 1
}
set spec [dict get $mutants $mutant]

proc read_lines {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [split [string trimright $text "\n"] "\n"]
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
}

proc module_name {path} {
  foreach line [read_lines $path] {
    if {[regexp {^module\s+(\w+)} $line -> name]} {
      return $name
    }
  }
  error "no module in $path"
}

# Rename the module on its declaration line only.
proc rename_module {lines name} {
  set index [lsearch -regexp $lines "^module\\s+$name\\M"]
  if {$index < 0} {
    error "no declaration of $name"
  }
  return [lreplace $lines $index $index "module ${name}_mutant"]
}

# MUTATED MODULE
# Edits go from the bottom up, so that every line number refers to the original file.
file mkdir $outdir
set source [dict get $spec file]
set name [module_name $source]
set lines [read_lines $source]
set edits [lsort -integer -decreasing -index 0 [dict get $spec edits]]
foreach edit $edits {
  set number [lindex $edit 0]
  set expected [lindex $edit 1]
  set replacement [lrange $edit 2 end]
  set found [lindex $lines [expr {$number - 1}]]
  if {$found ne $expected} {
    puts stderr "mutate.tcl: $source:$number reads \"$found\", expected \"$expected\""
    exit 1
  }
  if {[llength $replacement] == 1 && [lindex $replacement 0] eq ""} {
    set lines [lreplace $lines [expr {$number - 1}] [expr {$number - 1}]]
  } else {
    set lines [lreplace $lines [expr {$number - 1}] [expr {$number - 1}] {*}$replacement]
  }
}
write_lines [file join $outdir [file tail $source]] [rename_module $lines $name]

# PARENTS
# The instance line of the drawn instance must appear exactly once.
foreach parent [dict get $spec parents] {
  lassign $parent path parent_name instance
  set lines [read_lines $path]
  set matches [lsearch -all -exact $lines $instance]
  if {[llength $matches] != 1} {
    puts stderr "mutate.tcl: $path holds \"$instance\" [llength $matches] times"
    exit 1
  }
  set index [lindex $matches 0]
  set lines [lreplace $lines $index $index [string map [list "$name " "${name}_mutant "] $instance]]
  write_lines [file join $outdir [file tail $path]] [rename_module $lines $parent_name]
  set name $parent_name
}

puts "mutate.tcl: $mutant written to $outdir"
