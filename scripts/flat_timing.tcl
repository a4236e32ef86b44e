source flow/common.tcl
source flow/reports.tcl
set step $::env(FLAT_STEP)
if {$step ni {extract time}} { error "flat timing: FLAT_STEP must be extract or time, not $step" }
set flat [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat"}]
file mkdir $flat

# PARASITICS AND NETLIST OF ONE LEVEL
# The platform's rules hold a single process corner, so one extraction of each level serves every
# library corner. The open router extracts each level from its final DEF first (flow/extract.tcl), since
# the router's own extraction reads long wires faster. Fillers and taps have no timing view and stay out
# of the netlist.
if {$step eq "extract"} {
    set database build/$level/final/final.odb
    if {![file exists $database]} { error "flat timing: no routed database $database" }
    if {![file exists $flat/$level.spef]} { error "flat timing: no extraction $flat/$level.spef" }
    read_db $database
    write_verilog -remove_cells [concat $fillers $tap_master] $flat/$level.v

    # Partition pins as this level sees them, from the partition's own outline at the partition and from
    # its abstract at the top, so that a top built on another partition is refused.
    set pins {}
    if {[info exists partition_master]} {
        set master [[ord::get_db] findMaster $partition_master]
        if {$master eq "NULL" || $master eq ""} { error "flat timing: no $partition_master master in $database" }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    } else {
        set die [[ord::get_db_block] getDieArea]
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
                        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
                }
            }
        }
    }
    set channel [open $flat/$level.pins w]
    puts $channel [join [lsort $pins] \n]
    close $channel
    puts "Wrote $flat/$level.v and $flat/$level.pins from $database, beside $flat/$level.spef"
}

if {$step eq "time"} {

    # LIBRARIES
    # Cells and memories of both levels at one corner. The partition's own timing view stays out, so that
    # each partition instance is bound to the partition's netlist. The partition's settings reuse the
    # names of the top's, so the session's own variables are set after them.
    set top $design
    set top_north_pins $north_pins
    set top_libraries $corner_libraries
    source flow/$partition_master/settings.tcl
    set partition_north_pins $north_pins
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$top.$mode.sdc"}]
    set reports $flat/${mode}_$corner
    file mkdir $reports
    file delete $reports/figures.txt
    define_corners $corner
    set read {}
    set files [lsearch -all -inline -not -glob [dict get $top_libraries $corner] */${partition_master}_*.lib]
    foreach file [concat $files [dict get $corner_libraries $corner]] {
        if {$file in $read} continue
        read_liberty $file
        lappend read $file
    }

    # NETLISTS
    foreach name [list $partition_master $top] {
        foreach file [list $flat/$name.v $flat/$name.spef $flat/$name.pins] {
            if {![file exists $file]} { error "flat timing: no $file" }
        }
        read_verilog $flat/$name.v
    }
    set pins {}
    foreach name [list $partition_master $top] {
        set channel [open $flat/$name.pins]
        dict set pins $name [split [string trim [read $channel]] \n]
        close $channel
    }
    set partition_only [lmap pin [dict get $pins $partition_master] { expr {$pin in [dict get $pins $top] ? [continue] : $pin} }]
    set top_only [lmap pin [dict get $pins $top] { expr {$pin in [dict get $pins $partition_master] ? [continue] : $pin} }]
    if {[llength $partition_only] || [llength $top_only] || ![llength [dict get $pins $top]]} {
        error "flat timing: the top's view of $partition_master differs from the partition's pins:\
            [llength $partition_only] pin shapes only in the partition, such as [lrange $partition_only 0 2],\
            [llength $top_only] only in the top's view, such as [lrange $top_only 0 2]"
    }
    if {[link_design -no_black_boxes $top] eq "0"} { error "flat timing: $top does not link from its netlists and the libraries" }
    set partitions [get_cells -filter "ref_name == $partition_master"]
    if {![llength $partitions]} { error "flat timing: no instance of $partition_master in $top" }
    foreach partition $partitions {
        if {![get_property $partition is_hierarchical]} {
            error "flat timing: [get_full_name $partition] is bound to a library cell, not to the partition's netlist"
        }
    }
    set partition_names [lmap partition $partitions { get_full_name $partition }]
    set partition_pins [get_pins [lmap name $partition_names { string cat $name /* }]]
    puts "Partitions bound to the $partition_master netlist: $partition_names"
    set open {}
    foreach pin $partition_pins {
        if {![llength [get_nets -quiet -of_objects $pin]]} { lappend open [get_full_name $pin] }
    }
    if {[llength $open]} { error "flat timing: [llength $open] partition pins not connected in $top, such as [lrange $open 0 4]" }

    # PARASITICS
    read_spef $flat/$top.spef
    foreach name $partition_names {
        read_spef -path $name $flat/$partition_master.spef
    }

    # Every driver with a load must have its wires, across the boundary too. Tie cells and outputs
    # that drive nothing are the only drivers that may lack them.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "flat timing: unparsed parasitic annotation report"
    }
    set missing {}
    foreach {-> name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
        # The open router's extraction leaves out the nets of input ports that nothing reads, which the
        # report then names by the port.
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set port [get_ports -quiet $name]
            if {[llength $port] != 1} { error "flat timing: no pin or port $name from the parasitic annotation report" }
            set net [get_nets -quiet -of_objects $port]
            if {![llength $net]} continue
            with_output_to_variable text { report_net [get_full_name $net] }
            if {![regexp {Number of loads: (\d+)} $text -> loads]} { error "flat timing: unparsed net report of [get_full_name $net]" }
            if {$loads} { lappend missing $name }
            continue
        }
        if {[llength $pin] != 1} { error "flat timing: no pin $name from the parasitic annotation report" }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]} continue
        with_output_to_variable text { report_net [get_full_name $net] }
        if {![regexp {Number of loads: (\d+)} $text -> loads]} { error "flat timing: unparsed net report of [get_full_name $net]" }
        if {$loads} { lappend missing [get_full_name $pin] }
    }
    puts "Parasitics: $unannotated drivers without and $partial in part, [llength $missing] of them with loads"
    if {$partial || [llength $missing]} {
        error "flat timing: drivers without parasitics: $partial in part, [llength $missing] with loads, such as [lrange $missing 0 4]"
    }

    # Each half of a net that crosses a partition's boundary annotates the whole net, so a missing half
    # shows only as a load that no wire joins to its driver.
    set joins {}
    foreach pin $partition_pins {
        with_output_to_variable text { report_net [get_full_name $pin] }
        if {![regexp {Driver pins\n(.*?)\n\n} $text -> drivers] || ![regexp {Load pins\n(.*?)\n\n} $text -> loads]} {
            error "flat timing: unparsed net report of [get_full_name $pin]"
        }
        foreach driver [regexp -all -inline -line {^ \S+} $drivers] {
            foreach load [regexp -all -inline -line {^ \S+} $loads] {
                dict set joins [string trim $driver] [string trim $load] 1
            }
        }
    }
    set unjoined {}
    dict for {driver loads} $joins {
        foreach load [dict keys $loads] {
            with_output_to_variable text { report_edges -digits 4 -from $driver -to $load }
            set delays [regexp -all -inline {\d+\.\d+} [join [lrange [split $text \n] 1 end]]]
            if {![llength $delays] || [tcl::mathfunc::max {*}$delays] == 0} { lappend unjoined "$driver -> $load" }
        }
    }
    puts "Boundary wires: [dict size $joins] drivers, [llength $unjoined] loads not joined"
    if {[llength $unjoined]} {
        error "flat timing: [llength $unjoined] loads on nets across a partition boundary have no wire to their driver, such as [lrange $unjoined 0 2]"
    }

    # CONSTRAINTS
    # The clock trees are built, so the port budgets count from the mean arrival of the registers. Here that
    # mean takes in the partitions' registers too, where the top's own sign-off counts only the top's.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    with_output_to_variable unclocked { check_setup -verbose -no_clock }
    puts "Clock check: [string trim $unclocked]"
    if {[string trim $unclocked] ne ""} {
        error "flat timing: registers without a clock in mode $mode: [string range [string trim $unclocked] 0 400]"
    }

    # SLACK
    set figures {}
    foreach {check side} {setup max hold min} {
        with_output_to_variable text { report_worst_slack -$side -digits 2 }
        if {![regexp -line "^worst slack $side (-?\\d+\\.\\d+)$" $text -> worst]} { error "flat timing: unparsed worst $check slack: $text" }
        with_output_to_variable text { report_tns -$side -digits 2 }
        if {![regexp -line "^tns $side (-?\\d+\\.\\d+)$" $text -> total]} { error "flat timing: unparsed $check TNS: $text" }
        set violations [sta::endpoint_violation_count $side]
        report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
            -fields {fanout capacitance slew} -digits 1 > $reports/$check.rpt

        # Paths that cross a partition's boundary
        report_checks -path_delay $side -through $partition_pins \
            -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 2 > $reports/${check}_boundary.rpt
        set text [read [set channel [open $reports/${check}_boundary.rpt]]]
        close $channel
        if {![regexp {(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)} $text -> crossing]} {
            error "flat timing: no $check path across a partition boundary"
        }
        lappend figures "$check worst $worst tns $total violations $violations boundary $crossing"
        puts [format "%-5s worst %8.2f ps  TNS %10.2f ps  violating endpoints %6d  across the boundary %8.2f ps" \
            $check $worst $total $violations $crossing]
    }

    # CLOCK ARRIVALS AT THE PORT REGISTERS OF EACH LEVEL
    # The top's port registers are those at its own north ports, a partition's those behind its north pins.
    set clocks [open $reports/clocks.rpt w]
    set registers [register_clock_pins clk]
    set latency {}
    foreach pin $registers {
        set time [clock_latency $pin $corner]
        if {$time ne ""} { dict set latency [get_full_name $pin] $time }
    }
    if {![dict size $latency]} { error "flat timing: no clock arrival at the registers of clk" }
    set flat_mean [mean [dict values $latency]]
    puts $clocks [format "Mean clk arrival over %d registers of all levels at %s: %.1f ps" [dict size $latency] $corner $flat_mean]
    foreach level_name [concat [list $top] $partition_names] {
        if {$level_name eq $top} {
            set level_registers [dict filter $latency script {pin time} {
                expr {[lsearch -exact $partition_names [lindex [split $pin /] 0]] < 0}
            }]
            set ports [port_registers $top_north_pins]
        } else {
            set level_registers [dict filter $latency key $level_name/*]
            set north [get_pins -quiet [lmap pattern $partition_north_pins { string cat $level_name / $pattern }]]
            set ports {}
            foreach pin [concat \
                [get_fanout -endpoints_only -from [get_pins -quiet -filter "direction == input" $north]] \
                [get_fanin -startpoints_only -to [get_pins -quiet -filter "direction == output" $north]]] {
                set cell [get_cells -of_objects $pin]
                if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
                lappend ports {*}[get_pins -of_objects $cell -filter "is_clock"]
            }
        }
        if {![dict size $level_registers]} { error "flat timing: no clk registers in $level_name" }
        set level_mean [mean [dict values $level_registers]]
        set times {}
        foreach pin [lsort -unique [lmap pin $ports { get_full_name $pin }]] {
            if {[dict exists $latency $pin]} { lappend times [dict get $latency $pin] }
        }
        if {![llength $times]} { error "flat timing: no port registers found in $level_name" }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        puts $clocks [format "%-10s %6d registers, mean %7.1f ps; %5d port registers from %7.1f to %7.1f ps, %+6.1f to %+6.1f ps from the level's mean, %+6.1f to %+6.1f ps from the mean of all" \
            $level_name [dict size $level_registers] $level_mean [llength $times] $earliest $latest \
            [expr {$earliest - $level_mean}] [expr {$latest - $level_mean}] \
            [expr {$earliest - $flat_mean}] [expr {$latest - $flat_mean}]]
    }
    close $clocks
    puts [read [set channel [open $reports/clocks.rpt]]]
    close $channel

    # FIGURES
    # Written last, so that a session that stops early leaves none.
    set channel [open $reports/figures.txt w]
    puts $channel "mode $mode corner $corner sdc $sdc"
    foreach line $figures { puts $channel $line }
    puts $channel "complete"
    close $channel
}
