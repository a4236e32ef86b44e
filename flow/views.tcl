source flow/common.tcl
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$level/views"}]
file mkdir $views

# ROUTED DATABASE
# Each mode's constraints are written in a session of their own, with the clocks propagated through the built tree.
# VIEWS_SOURCE names the routed stage (final, or eco for the internal-key change).
set mode $::env(MODE)
set source [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "final"}]
read_db build/$level/$source/$source.odb
read_libraries
set ::clock_tree_built 1
set sdc [string map [list .func.sdc .$mode.sdc] $sdc]
read_constraints
write_sdc $views/$design.$mode.sdc
if {$mode ne "func"} { exit }

# NETLIST
# Fillers and taps stay in the netlist as cells without pins.
write_verilog $views/$design.v

# PARASITICS
# The kit has one set of extraction rules, so every corner's file holds the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $views/${design}_$corner.spef
}
