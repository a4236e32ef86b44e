source flow/common.tcl
open_stage scan_stitch global
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Follows a clock net back through buffers and clock gates to the port that drives it.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver getFirstInput] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc net_of {iterm name} {
    global block
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block $name]
    }
    return [$iterm getNet]
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    return [$bterm getNet]
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $clock_domains} { error "flop [$inst getName] is clocked from '$root'" }
    dict lappend domains $root $inst
}

# CHAIN HEADS
# A chain enters at scan_in[i] and leaves at scan_out[i]. At the top the cores come first, joined as the RTL
# joins them, and the top's own flops follow the last core's scan output.
set heads [dict create]
foreach index [concat {*}[dict values $chains]] {
    if {[info exists scan_segment_master]} {
        # The partition's scan output moves to a net of its own, and the port keeps its net for the buffer.
        set net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $scan_segment_master} {
            error "scan_out\[$index\] is not driven by a partition"
        }
        set entry_net [odb::dbNet_create $block scan_chain_in_$index]
        $driver disconnect
        $driver connect $entry_net
        dict set heads $index $entry_net
    } else {
        dict set heads $index [port_net "scan_in\[$index\]"]
    }
}

# ORDER BY LOCATION
# Each clock's flops are cut into horizontal bands of equal count, one a chain, taken in the order of the chains'
# input pins from south to north. A chain runs east along the upper half of its band and back west along the
# lower half, so both its ends lie at the west edge, where its ports are.
set order [dict create]
dict for {clock indexes} $chains {
    set flops {}
    foreach inst [dict get $domains $clock] {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 $flops]
    set inputs {}
    foreach index $indexes {
        set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
        lappend inputs [list $index [$box yMin]]
    }
    set inputs [lsort -integer -index 1 $inputs]
    set count [llength $flops]
    set bands [llength $indexes]
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        set half [expr {[llength $members] / 2}]
        set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set upper [lsort -integer -index 1 [lrange $members $half end]]
        set chain [lmap entry [concat $upper $lower] { lindex $entry 0 }]

        # A synchronizer's first stage never ends a chain, since its output would then reach a port.
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && [string match $sync_first_stage [[lindex $chain $last] getName]]} {
            incr last -1
        }
        if {$last < [llength $chain] - 1} {
            set moved [lindex $chain $last]
            set chain [concat [lreplace $chain $last $last] [list $moved]]
        }
        dict set order [lindex $inputs $band 0] [list $clock $chain]
    }
}

# STITCHING
set enable [port_net $scan_enable]
set record [open build/$level/scan_stitch/chains.txt w]
puts $record "chain clock position cell"
dict for {index entry} [lsort -stride 2 -integer -index 0 $order] {
    lassign $entry clock chain
    set previous [dict get $heads $index]
    set driver [$previous getFirstOutput]
    set head [expr {$driver eq "NULL" ? [$previous getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    set head [string map {\\ ""} $head]
    puts $record "$index $clock 0 $head"
    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        if {[[$inst findITerm SE] getNet] ne $enable} { error "[$inst getName] has SE off $scan_enable" }
        set previous [net_of [$inst findITerm QN] [$inst getName]_scan]
        puts $record "$index $clock [incr position] [string map {\\ ""} [$inst getName]]"
    }

    # The netlist ties a partition's scan outputs low, possibly all on one net, and the top's follow the last
    # core. Each port gets a net of its own, driven by a buffer from the last flop, and tie cells left
    # without loads go.
    set tail [$block findBTerm "scan_out\[$index\]"]
    set tied [$tail getNet]
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 0} {
        set net $tied
    } else {
        $tail disconnect
        set net [odb::dbNet_create $block scan_chain_out_$index]
        $tail connect $net
    }
    if {$tied ne "NULL" && $tied ne $net && [llength [$tied getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0} {
            foreach inst $drivers { odb::dbInst_destroy $inst }
            odb::dbNet_destroy $tied
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    puts $record "$index $clock [incr position] [$tail getName]"
    puts "Chain $index on $clock: [llength $chain] flops, from $head to [$tail getName]"
}
close $record
global_connect

close_stage scan_stitch
