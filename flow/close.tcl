# CLOSING STAGE
# The repair stage mends timing on the router's own extraction, which reads long straight wires faster than the
# open router's extraction (flow/extract.tcl). This stage times the repaired layout on the open router's
# parasitics, mends the setup and hold misses that they show within the level's margins, routes the nets that it
# touched again and writes the final database. CLOSE_STEP=check then times the final layout on its own new
# extraction and fails on a miss that signoff/pending does not list.
#   CLOSE_STEP: repair or check; SPEF: the open router's parasitics of the stage's input
#   CLOSE_IN, CLOSE_OUT: the database repaired and the database and DEF written, without their endings
#     (build/<level>/repair/repair and build/<level>/final/final unless given)
#   CLOSE_REPORTS: the stage's folder (build/<level>/close); CLOSE_NAME: the name under which signoff/pending
#     lists a miss (the level's); PARTITION_VIEWS: a folder of partition views in place of the partition's own
#     abstract, as for the top of the internal-key change
source flow/common.tcl
source flow/reports.tcl
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set step $::env(CLOSE_STEP)
set input [setting CLOSE_IN build/$level/repair/repair]
set output [setting CLOSE_OUT build/$level/final/final]
set reports [setting CLOSE_REPORTS build/$level/close]
set name [setting CLOSE_NAME $level]
file mkdir $reports [file dirname $output]
if {[info exists ::env(PARTITION_VIEWS)]} {
    set corner_libraries [dict map {corner files} $corner_libraries {
        string map [list build/merge_core/abstract $::env(PARTITION_VIEWS)] $files
    }]
}

define_corners SS FF
foreach corner {SS FF} {
    foreach file [dict get $corner_libraries $corner] { read_liberty -corner $corner $file }
}
read_db [expr {$step eq "repair" ? "$input.odb" : "$output.odb"}]
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
time_scan_outputs
foreach corner {SS FF} { read_spef -corner $corner $::env(SPEF) }
set block [ord::get_db_block]

proc slacks {} {
    with_output_to_variable text { report_worst_slack -max -digits 2 }
    if {![regexp {worst slack max (\S+)} $text -> setup]} { error "close: no setup slack in the report" }
    with_output_to_variable text { report_worst_slack -min -digits 2 }
    if {![regexp {worst slack min (\S+)} $text -> hold]} { error "close: no hold slack in the report" }
    with_output_to_variable text { report_tns -digits 2 }
    if {![regexp {tns max (\S+)} $text -> total]} { error "close: no total setup slack in the report" }
    return [list $setup $hold $total]
}

# SCAN ENABLE SLEW
# The functional constraints hold scan_en at 0, so no repair reads the slew on its tree, which sign-off checks
# in every mode. With the case analysis lifted, each pin over its Liberty slew limit is counted by the cell that
# drives its net.
proc scan_enable_slew_drivers {} {
    global scan_enable block
    unset_case_analysis [get_ports $scan_enable]
    with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
    set_case_analysis 0 [get_ports $scan_enable]
    set drivers [dict create]
    foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "close: no pin $pin in the layout" }
        dict incr drivers [[[[$iterm getNet] getFirstOutput] getInst] getName]
    }
    return $drivers
}

if {$step eq "check"} {
    set slow [scan_enable_slew_drivers]
    if {[dict size $slow]} { error "close: pins over their slew limit with scan_en free, by driver: $slow" }
    lassign [slacks] setup hold total
    puts [format "Final layout on the open router's extraction: setup %.2f ps at SS (total %.2f), hold %.2f ps at FF" $setup $total $hold]
    report_stage_timing [file tail $reports]
    set pending {}
    set file [open signoff/pending]
    foreach line [split [read $file] \n] { lappend pending [lindex $line 0] }
    close $file
    foreach {kind slack} [list setup $setup hold $hold] {
        if {$slack < 0 && "${name}_routed_$kind" ni $pending} { error "close: $kind slack $slack ps" }
    }
    exit
}

# BEFORE
lassign [slacks] setup hold total
puts [format "Repaired layout on the open router's extraction: setup %.2f ps at SS (total %.2f), hold %.2f ps at FF" $setup $total $hold]
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/setup_before.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/hold_before.rpt

# REPAIR
# Cells that the repair adds or changes are legalized with every other cell locked, and each net whose pins
# changed or moved loses its wires and is routed again; the rest keep theirs.
proc instance_states {} {
    global block
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    return $pins
}

remove_fillers
set states_before [instance_states]
set pins_before [net_pins]
global_route -start_incremental
# Setup is mended up to the level's margin. Hold was mended with its margin in the repair stage, and a
# second pass here on endpoints that are met but inside that margin buffered thousands of paths (2,325 hold
# buffers for two endpoints within 0.1 ps of the margin): hold is mended only where it misses.
if {$setup < $route_setup_margin} { repair_timing -setup -setup_margin $route_setup_margin }
if {[lindex [slacks] 1] < 0} { repair_timing -hold -hold_margin 0 }

# A buffer that drives pins over their slew limit with scan_en free becomes the level's scan buffer.
dict for {name count} [scan_enable_slew_drivers] {
    set master [[[$block findInst $name] getMaster] getName]
    puts "Slew with scan_en free: $count pins over the limit on the net of $name ($master), sized to $scan_buffer"
    if {![string match BUF* $master]} { error "close: pins over their slew limit behind $name ($master), which is no buffer" }
    replace_cell $name $scan_buffer
}

set touched [dict create]
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
}
set changed {}
set statuses [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states_before $name] || [dict get $states_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed $inst
        continue
    }
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIRM FIXED COVER}} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {inst status} $statuses { $inst setPlacementStatus $status }
check_placement
set removed 0
foreach name [dict keys $states_before] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "Closing repair: [llength $changed] cells new or changed, $removed removed, [dict size $touched] nets to route again ($rerouted had wires)"
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a net that the change did not touch.
# Those nets lose their wires too and the route runs again.
if {[catch { detailed_route -output_drc $reports/droute_drc.rpt -verbose 1 } message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set nets [lmap entry [lsort -unique [regexp -all -inline -- {net \S+} $message]] { $block findNet [lindex $entry 1] }]
    set nets [lsearch -all -inline -not $nets NULL]
    if {![llength $nets]} { error "close: the router stopped on a pin without access and named no net: $message" }
    puts "Router stopped on a pin without access, [llength $nets] nets lose their wires: $message"
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $reports/droute_drc.rpt -verbose 1
}
filler_placement $fillers
global_connect
check_placement

# ROUTER CHECK
drt::check_drc -output_file $reports/drc.rpt
set file [open $reports/drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
set opens [count_wiring_faults]
puts "Router violations: $violations, wiring faults: $opens"
if {$violations || $opens} { error "close: $violations router violations, $opens wiring faults" }

# FINAL DATABASE
write_db $output.odb
write_def $output.def
