source flow/common.tcl
open_stage pins floorplan
read_constraints

# Each port must fall in exactly one edge group.
set block [ord::get_db_block]
set north {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set on_north 0
    foreach pattern $north_pins {
        if {[string match $pattern $name]} { set on_north 1 }
    }
    set on_west 0
    foreach pattern $west_pins {
        if {[string match $pattern $name]} { set on_west 1 }
    }
    if {$on_north && $on_west} { error "port $name matches both edges" }
    if {!$on_north && !$on_west} { error "port $name matches no edge group" }
    lappend [expr {$on_north ? "north" : "west"}] $name
}
puts "Pins: [llength $north] on the north edge, [llength $west] on the west edge"

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# NORTH EDGE
# The top's pins follow the pin order file, west to east, at an even pitch on the layer's tracks. A partition's
# pins are left to the pin placer within their share of the edge, which keeps each bus above the logic that
# it serves.
lassign $north_pin_span from to
if {[info exists pin_order_file]} {
    set ordered {}
    set file [open $pin_order_file]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} { lappend ordered [string trim $line] }
    }
    close $file
    if {[lsort $ordered] ne [lsort $north]} {
        error "the pin order file does not list exactly the north edge ports"
    }
    set x0 [expr {$from * $die_width}]
    set step [expr {($to - $from) * $die_width / ([llength $ordered] - 1)}]
    set track_pitch 0.048
    set index 0
    foreach name $ordered {
        set x [expr {0.012 + round(($x0 + $index * $step - 0.012) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
        incr index
    }
} else {
    set_io_pin_constraint -pin_names $north -region top:[expr {$from * $die_width}]-[expr {$to * $die_width}]
}

# WEST EDGE
lassign $west_pin_span from to
set_io_pin_constraint -pin_names $west \
    -region left:[expr {$from * $die_height}]-[expr {$to * $die_height}]

place_pins -hor_layers $west_pin_layer -ver_layers $north_pin_layer -min_distance 2 -min_distance_in_tracks

close_stage pins
