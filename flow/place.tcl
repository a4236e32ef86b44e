source flow/common.tcl
open_stage place scan_stitch
read_constraints
set_dont_use $dont_use

# WIRES OVER PARTITIONS
# The lower partitions are reached over the upper ones, which block every layer up to M5, so their bus nets are
# held to the layers above.
if {[info exists lower_partitions]} {
    set over {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        regexp {(\d+)} [$inst getName] -> index
        if {$index ni $lower_partitions} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL"} continue
            foreach pattern $over_partition_pins {
                if {[string match $pattern $pin]} { lappend over [[$iterm getNet] getName] }
            }
        }
    }
    hold_net_layers $over_partition_layers [get_nets [lsort -unique $over]]
    puts "Nets over the upper partitions: [llength [lsort -unique $over]] on $over_partition_layers"
}

# PLACEMENT
# The scan enable reaches every flop and clock gate. The functional constraints hold it by case analysis, so the
# repair buffers it only when told to, and the fanout limit sets the size of its tree.
set_max_fanout $max_fanout [current_design]
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# PORT BUFFERS
# Every port meets a buffer of its own and never a register or logic cell straight away, so the
# timing views and the level above see one known driver and load at each pin.
buffer_ports
repair_design -case_ports
detailed_placement
improve_placement
check_placement

# REPORTS
set reports build/$level/place
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 \
    > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/hold.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area
set enable [[ord::get_db_block] findNet $scan_enable]
puts "Scan enable: [llength [$enable getITerms]] loads on the port's own net"
report_routability $reports/congestion.rpt

close_stage place
