read_db $::env(CRB_SPARE_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

source [file join [file dirname [info script]] spare_count.tcl]

# VERDICT
if {$failures > 0} {
  puts "SPARE CHECK FAIL ($failures)"
  exit 1
}
puts "SPARE CHECK PASS"
