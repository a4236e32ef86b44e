# Usage: LEVEL=merge_core DEF=build/merge_core/place/place.def OUT=DIR openroad -no_init -exit scripts/scan_chains.tcl
# At the top PARTITION_CHAINS names the partition's chains.txt.

source flow/common.tcl
source scripts/scan_trace.tcl
read_layouts
read_libraries
read_def $::env(DEF)

set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# PARTITION CHAINS
# At the top every chain passes the partitions in the order of their numbers, then the top's own flops.
set partition {}
set partitions {}
if {[info exists scan_segment_master]} {
    set numbered {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_segment_master} continue
        regexp {(\d+)} [$inst getName] -> number
        lappend numbered [list $number [$inst getName]]
    }
    set partitions [lmap entry [lsort -integer -index 0 $numbered] { lindex $entry 1 }]
    set file [open $::env(PARTITION_CHAINS)]
    foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
        lassign $line index clock length polarity
        dict set partition $index [list $length $polarity]
    }
    close $file
}

# TRACING
set flops {}
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set faults {}
set table [open $out/chains.txt w]
set list [open $out/members.txt w]
puts $table "chain clock length polarity own_flops blocks"
puts $list "chain position flop"
dict for {clock indexes} $chains {
    foreach index $indexes {
        set chain [trace_chain $index $clock flops]
        lappend faults {*}[dict get $chain faults]
        if {[dict get $chain end] ne "scan_out\[$index\]"} {
            lappend faults "chain $index ends at '[dict get $chain end]'"
        }
        if {[dict get $chain blocks] ne $partitions} {
            lappend faults "chain $index passes {[dict get $chain blocks]}, not {$partitions}"
        }

        # Every scan flop drives QN, so each flop inverts once.
        set members [dict get $chain members]
        set length [llength $members]
        set inversions [expr {$length + [dict get $chain inverters]}]
        foreach name [dict get $chain blocks] {
            if {![dict exists $partition $index]} {
                lappend faults "no partition chain $index for $name"
                continue
            }
            lassign [dict get $partition $index] block_length block_polarity
            incr length $block_length
            incr inversions $block_polarity
        }
        set polarity [expr {$inversions % 2}]
        puts $table "$index $clock $length $polarity [llength $members] [llength [dict get $chain blocks]]"
        set position 0
        foreach name $members {
            puts $list "$index [incr position] $name"
        }
        puts "Chain $index on $clock: $length flops, [expr {$polarity ? "inverting" : "non-inverting"}],\
            [llength $members] own and [llength [dict get $chain blocks]] partitions"
    }
}
close $table
close $list
set loose [lmap {name used} $flops { expr {$used ? [continue] : $name} }]
if {[llength $loose]} { lappend faults "[llength $loose] scan flops on no chain, first [lindex $loose 0]" }

# NETLIST
write_verilog $out/$level.v

if {[llength $faults]} {
    foreach fault $faults { puts stderr "scan_chains: $fault" }
    exit 1
}
exit 0
