# The clock latency of a register clock pin at one corner, midway between its early and late arrival.
proc clock_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Rising-edge register clock pins of a clock, without macros and clock gates.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        lappend pins $pin
    }
    return $pins
}

# Registers that capture from the given input ports or launch to the given output ports.
proc port_registers {patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set names {}
    foreach {ports side} [list $inputs -from $outputs -to] {
        if {![llength $ports]} continue
        with_output_to_variable text {
            report_checks $side $ports -path_delay max -format short -group_path_count 100000 -endpoint_path_count 8
        }
        set key [expr {$side eq "-from" ? "Endpoint" : "Startpoint"}]
        foreach {-> name} [regexp -all -inline "$key: (\\S+)\\s+\\(rising edge-triggered flip-flop" $text] {
            lappend names $name
        }
    }
    set pins {}
    foreach name [lsort -unique $names] {
        lappend pins [get_pins -of_objects [get_cells $name] -filter "is_clock"]
    }
    return [concat {*}$pins]
}

# TIMING REPORTS
# Setup at the slow corner and hold at the fast one, with the clocks propagated, then skew and
# latency at both. At the partition the port registers are held against the mean of all registers.
proc report_stage_timing {stage} {
    global level port_skew_limit north_pins
    set reports build/$level/$stage
    report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $reports/setup.rpt
    report_checks -path_delay min -corner FF -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $reports/hold.rpt
    puts "Setup at SS:"
    report_checks -path_delay max -corner SS -format slack_only
    puts "Hold at FF:"
    report_checks -path_delay min -corner FF -format slack_only
    report_wns -digits 1
    report_tns -digits 1
    report_wns -min -digits 1
    report_tns -min -digits 1
    foreach corner {SS FF} {
        puts "Clock skew and latency at $corner:"
        report_clock_skew -corner $corner -digits 1
        report_clock_skew -hold -corner $corner -digits 1
        report_clock_latency -corner $corner -digits 1
    }

    set ports [port_registers $north_pins]
    set registers [register_clock_pins clk]
    set failed 0
    foreach corner {SS FF} {
        set latencies [lmap pin $registers { clock_latency $pin $corner }]
        set average [mean [lsearch -all -inline -not $latencies ""]]
        set worst 0.0
        set worst_pin ""
        foreach pin $ports {
            set gap [expr {[clock_latency $pin $corner] - $average}]
            if {abs($gap) > abs($worst)} {
                set worst $gap
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "Port registers at %s: %d on clk, mean latency %.1f ps over %d registers, worst %+.1f ps at %s (limit %.1f)" \
            $corner [llength $ports] $average [llength $registers] $worst $worst_pin $port_skew_limit]
        if {abs($worst) > $port_skew_limit} { incr failed }
    }
    return $failed
}
