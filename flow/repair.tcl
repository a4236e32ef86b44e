source flow/common.tcl
source flow/reports.tcl
set reports build/$level/repair
file mkdir $reports build/$level/final

# CORNERS
define_corners SS FF
foreach corner {SS FF} {
    foreach file [dict get $corner_libraries $corner] { read_liberty -corner $corner $file }
}
read_db build/$level/droute/droute.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# REPAIR ON EXTRACTED WIRES
# The last setup and hold misses after detailed routing are mended on the routed database: resized or new
# cells, then the router on the nets that they touch. Fillers come out first and go back after.
remove_fillers
repair_on_routes $platform/rcx_patterns.rules $route_setup_margin $hold_margin
filler_placement $fillers
global_connect
check_placement

# ROUTER CHECK
# The whole layout is checked afresh, since the repair may have routed nothing.
drt::check_drc -output_file $reports/drc.rpt
set file [open $reports/drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
set opens [count_wiring_faults]
puts "Router violations: $violations, wiring faults: $opens"

# FINAL DATABASE
write_db build/$level/final/final.odb
write_def build/$level/final/final.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set port_misses [report_stage_timing repair]
report_design_area
if {$port_misses} { puts "WARNING: port registers further from the mean latency than $port_skew_limit ps" }
if {$violations || $opens} { error "repair: $violations router violations, $opens wiring faults" }

# SLACK
# Negative slack on the final layout fails the stage unless signoff/pending lists it with its figure.
set pending {}
set file [open signoff/pending]
foreach line [split [read $file] \n] { lappend pending [lindex $line 0] }
close $file
with_output_to_variable text { report_wns -digits 1 }
if {![regexp {wns max (\S+)} $text -> setup]} { error "repair: no setup slack in the report" }
with_output_to_variable text { report_wns -min -digits 1 }
if {![regexp {wns min (\S+)} $text -> hold]} { error "repair: no hold slack in the report" }
foreach {kind slack} [list setup $setup hold $hold] {
    if {$slack < 0 && "${level}_routed_$kind" ni $pending} { error "repair: $kind slack $slack ps" }
}
