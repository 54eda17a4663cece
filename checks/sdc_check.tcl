# Constraints of one mode on a placed design

set level $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
set sdc $::env(CHECK_SDC)
set failures 0

source checks/load_db.tcl

# Read the mode's constraints and keep every message
sta::redirect_string_begin
read_sdc $sdc
set read_log [sta::redirect_string_end]
puts $read_log
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*} $read_log]
if {$unmatched == 0} {
  puts "sdc_check: pass $sdc reads without a warning"
} else {
  puts "sdc_check: FAIL $sdc gives $unmatched warnings (names that match nothing among them)"
  incr failures
}

# Check for unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
if {[string trim $setup_log] eq ""} {
  puts "sdc_check: pass $sdc leaves no endpoint unconstrained"
} else {
  puts "sdc_check: FAIL $sdc leaves endpoints unconstrained"
  puts [string range $setup_log 0 3000]
  incr failures
}


# Report the totals
puts "sdc_check: [expr {2 - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
