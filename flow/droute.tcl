source flow/common.tcl
source flow/reports.tcl
set reports build/$level/droute
file mkdir $reports

# CORNERS
define_corners SS FF
foreach corner {SS FF} {
    foreach file [dict get $corner_libraries $corner] { read_liberty -corner $corner $file }
}
read_db build/$level/groute/groute.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1

# A call ends once its count of violations stops falling, and a further call goes on from its wires.
for {set call 1} {$call <= 2 && [detailed_route_num_drvs] > 0} {incr call} {
    detailed_route -output_drc $reports/drc.rpt -verbose 1
}

# FILL
# Every gap in the rows gets a filler, and the taps stay. Decap cells are left out, since added after
# routing they can break the spacing to wires.
filler_placement $fillers
global_connect
check_placement

# ROUTER CHECK
set violations [detailed_route_num_drvs]
set opens [count_wiring_faults]
puts "Router violations: $violations, wiring faults: $opens"

# ROUTED DATABASE
# Written before extraction, which drops the router's patches.
write_db build/$level/droute/droute.odb
write_def build/$level/droute/droute.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set port_misses [report_stage_timing droute]
report_design_area
if {$port_misses} { puts "WARNING: port registers further from the mean latency than $port_skew_limit ps" }
if {$violations || $opens} { error "detailed route: $violations router violations, $opens wiring faults" }
