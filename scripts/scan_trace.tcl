# SCAN CHAIN TRACING
# Needs the level's settings, its layout and its Liberty files read.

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

# Polarity of a cell with one signal input and one output: 0 for a buffer, 1 for an inverter, and empty
# for any other cell. It is read from the output's Liberty function, not from the cell's name, because
# repair also uses clock inverters and hold buffers.
proc pass_polarity {master} {
    global pass_polarities
    set name [$master getName]
    if {[info exists pass_polarities($name)]} { return $pass_polarities($name) }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        } else {
            lappend outputs [$mterm getName]
        }
    }
    set polarity ""
    set cell [sta::find_liberty_cell $name]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && $cell ne "NULL" && $cell ne ""} {
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port bus_name] ne [lindex $outputs 0]} continue
            set function [string map {( "" ) "" " " ""} [$port function]]
            if {$function eq [lindex $inputs 0]} { set polarity 0 }
            if {$function eq "![lindex $inputs 0]"} { set polarity 1 }
        }
        $ports finish
    }
    set pass_polarities($name) $polarity
    return $polarity
}

# The chain elements that a net reaches through buffers and inverters, each with the number of inverters on the
# way: scan inputs, scan outputs and the scan inputs of blocks. Repair may have split a flop's output between
# its logic and the next scan input, or put the link behind the buffer tree of a high-fanout net.
proc chain_loads {net} {
    global scan_flop_pattern
    set found {}
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverters
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inverters] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match $scan_flop_pattern [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list $iterm $inverters] }
                continue
            }
            if {[$master isBlock]} {
                if {[string match scan_in* [[$iterm getMTerm] getName]]} { lappend found [list $iterm $inverters] }
                continue
            }
            set polarity [pass_polarity $master]
            if {$polarity eq ""} continue
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [list [$output getNet] [expr {$inverters + $polarity}]]
            }
        }
    }
    return $found
}

# Follows chain INDEX from its scan input. The flops it meets are marked in the dict named by USED. The result
# holds the flops in order, the inverters between them, the blocks passed, the end reached and any faults.
proc trace_chain {index clock used} {
    upvar $used flops
    global block
    set result [dict create members {} inverters 0 odd_links 0 blocks {} end "" faults {}]
    set input [$block findBTerm "scan_in\[$index\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        dict lappend result faults "scan_in\[$index\] drives nothing"
        return $result
    }
    set net [$input getNet]
    set last ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            dict lappend result faults "chain $index forks or breaks after [expr {$last eq "" ? "its input" : $last}]"
            break
        }
        lassign [lindex $loads 0] load inverters
        dict incr result inverters $inverters
        if {$inverters % 2} { dict incr result odd_links }
        if {[string match *dbBTerm* $load]} {
            dict set result end [$load getName]
            break
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            # A partition passes the chain on from its own scan output of the same index. The partitions come
            # ahead of the level's own flops.
            if {[llength [dict get $result members]]} {
                dict lappend result faults "chain $index enters [$inst getName] after its own flop $last"
                break
            }
            dict lappend result blocks [$inst getName]
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            if {$net eq "NULL"} {
                dict lappend result faults "chain $index stops in [$inst getName]"
                break
            }
            continue
        }
        set name [$inst getName]
        if {[dict get $flops $name]} {
            dict lappend result faults "chain $index meets $name a second time"
            break
        }
        dict set flops $name 1
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$root ne $clock} { dict lappend result faults "chain $index on $clock holds $name on '$root'" }
        dict lappend result members $name
        set last $name
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            dict lappend result faults "chain $index ends at $name with no output net"
            break
        }
    }
    return $result
}
