source flow/common.tcl

# Each corner's view is written in a session of its own, so that no other corner's delays leak into it.
set corner $::env(CORNER)
set libraries [dict get $corner_libraries $corner]

# VIEW SOURCE
# The views come from the placed, the clocked or the routed partition (ABSTRACT_SOURCE place, cts or final),
# or from the routed internal-key change (eco). Placed views have ideal clocks and the whole clock net's load
# on the clock pins, so a top balanced on them is only a first guess. The routed views are the ones handed off.
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "place"}]
set out [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "build/$level/abstract"}]
file mkdir $out
read_db build/$level/$source/$source.odb
read_libraries
if {$source ne "place"} { set ::clock_tree_built 1 }
read_sdc $abstract_sdc
source $platform/setRC.tcl
if {$source in {final eco}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# MEAN REGISTER LATENCY
# The top balances each partition's clock pin by the mean latency of the partition's registers. The view's
# insertion delay, the midpoint of the earliest and latest register, lies well short of it.
set latency [open $out/${design}_$corner.latency w]
puts $latency [format "clk %.1f" [mean_clock_arrival clk]]
close $latency

# LAYOUT VIEW
# An obstruction on every routing layer up to the partition's top keeps the top level's wires off the
# partition, also where the partition's own wires leave gaps or are still to come.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech [ord::get_db_tech]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        if {[$layer getName] eq $max_layer} break
    }
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
