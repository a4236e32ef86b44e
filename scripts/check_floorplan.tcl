# Usage: LEVEL=merge_core DEF=build/merge_core/place/place.def openroad -no_init -exit scripts/check_floorplan.tcl

source flow/common.tcl
read_layouts
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failures {}

proc check {name ok message} {
    global passed failures failed_keys level
    if {$ok} {
        incr passed
        puts "pass  $name"
    } else {
        lappend failures "$name: $message"
        lappend failed_keys "floorplan_${level}_[string map {{ } _} $name]"
        puts "FAIL  $name: $message"
    }
}
set failed_keys {}

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# TARGETS
# The layers come from the level's locked limits. A partition is sized for 62% utilization. The placed
# partition may read up to 4 points more: the taps, the scan output buffers, the scan enable tree and the
# slew repair of the placement stage come on top of the netlist, and rounding the outline up to whole rows and
# sites takes off at most half a point.
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> limit_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply_layer
set utilization_target 62.0
set utilization_range {-0.5 4.0}
set channel_limit 12.0

# ROUTING LAYERS
check "settings top layer" [expr {$max_layer eq $limit_layer}] "flow routes up to $max_layer, limit is $limit_layer"
check "settings supply pins" [expr {$supply_pin_layer eq $limit_supply_layer}] \
    "supply pins on $supply_pin_layer, limit is $limit_supply_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above [$net getName] }
        }
    }
}
check "layers up to $limit_layer" [expr {[llength $above] == 0}] \
    "shapes above $limit_layer on [lsort -unique $above]"

# UTILIZATION
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set size [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[[$inst getMaster] isBlock]} { set macro_area [expr {$macro_area + $size}] }
    set area [expr {$area + $size}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_utilization [expr {100.0 * $area / $core_area}]
puts [format "Utilization: %.1f %% (cells, taps and macros over a core of %.1f x %.1f um)" \
    $placed_utilization [microns [$core dx]] [microns [$core dy]]]
if {[info exists utilization]} {
    check "settings utilization" [expr {abs(100.0 * $utilization - $utilization_target) < 0.01}] \
        "flow sizes the outline for [expr {100.0 * $utilization}] %, target $utilization_target %"
    lassign $utilization_range below over
    check "placed utilization" [expr {$placed_utilization >= $utilization_target + $below \
        && $placed_utilization <= $utilization_target + $over}] \
        [format "%.1f %% lies outside %.1f to %.1f %%" $placed_utilization \
            [expr {$utilization_target + $below}] [expr {$utilization_target + $over}]]
}

# MACROS
# Every macro stands unturned or mirrored about its vertical axis, which keeps the layer directions of its pins,
# and the edge that holds its signal pins faces free rows at least pin_clearance wide. A partition at the top
# has pins on two edges and stands unturned.
set pin_clearance 5.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { return none }
    expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}
set turned {}
set facing {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set orientation [$inst getOrient]
    if {[info exists partition_master] && $master eq $partition_master} {
        if {$orientation ne "R0"} { lappend turned "[$inst getName] $orientation" }
        continue
    }
    if {$orientation ni {R0 MY}} {
        lappend turned "[$inst getName] $orientation"
        continue
    }
    set box [$inst getBBox]
    set reach [expr {round($pin_clearance * $dbu)}]
    if {[pin_side $inst] eq "west"} {
        set x1 [expr {[$box xMin] - $reach}]
        set x2 [$box xMin]
    } else {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + $reach}]
    }
    set free [expr {$x1 >= [$core xMin] && $x2 <= [$core xMax]}]
    foreach other $macros {
        set blocker [$other getBBox]
        if {$other ne $inst && [$blocker xMax] > $x1 && [$blocker xMin] < $x2 \
                && [$blocker yMax] > [$box yMin] && [$blocker yMin] < [$box yMax]} {
            set free 0
        }
    }
    if {!$free} { lappend facing "[$inst getName] ([pin_side $inst] pins)" }
}
check "macro orientation" [expr {[llength $macros] > 0 && [llength $turned] == 0}] \
    "[llength $macros] macros, turned: $turned"
check "macro pins face free rows" [expr {[llength $facing] == 0}] "blocked: $facing"

set intruders {}
foreach inst $macros {
    lassign [dict get $halos [[$inst getMaster] getName]] west south east north
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - round($west * $dbu)}]
    set y1 [expr {[$box yMin] - round($south * $dbu)}]
    set x2 [expr {[$box xMax] + round($east * $dbu)}]
    set y2 [expr {[$box yMax] + round($north * $dbu)}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
            lappend intruders "[$other getName] in the halo of [$inst getName]"
        }
    }
}
check "macro keep-outs" [expr {[llength $intruders] == 0}] "[llength $intruders] cells, first [lindex $intruders 0]"

set blocked 0
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} { incr blocked }
}
check "keep-out blockages" [expr {$blocked == [llength $macros]}] \
    "[llength $macros] macros, $blocked placement blockages tied to them"

# PIN SIDES
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach pattern $north_pins {
        if {[string match $pattern $name]} { set want north }
    }
    foreach pattern $west_pins {
        if {[string match $pattern $name]} { set want west }
    }
    set side [side_of $bterm]
    if {$side ne $want} { lappend misplaced "$name on the $side edge, wants $want" }
}
check "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins, first [lindex $misplaced 0]"

# PIN ORDER
# Along the north edge, west to east, the pins follow the order file, and the data bits come in bytes that
# alternate between read data and stream data, from byte 0 on.
if {[info exists pin_order_file]} {
    set north {}
    foreach bterm [$block getBTerms] {
        if {[side_of $bterm] eq "north"} {
            lappend north [list [$bterm getName] [[$bterm getBBox] xMin]]
        }
    }
    set placed [lmap entry [lsort -integer -index 1 $north] { lindex $entry 0 }]
    set file [open $pin_order_file]
    set ordered [lsearch -all -inline -not [split [string trim [read $file]] \n] #*]
    close $file
    check "pin order file" [expr {$placed eq $ordered}] "north edge pins differ from $pin_order_file"

    set data [lsearch -all -inline -regexp $placed {^(m_axi_rdata|m_axis_tdata)\[}]
    set faults {}
    if {[llength $data] == 0 || [llength $data] % 16} { lappend faults "[llength $data] data pins" }
    for {set index 0} {$index < [llength $data]} {incr index} {
        set byte [expr {$index / 16}]
        set bus [expr {($index / 8) % 2 ? "m_axis_tdata" : "m_axi_rdata"}]
        set want "$bus\[[expr {8 * $byte + $index % 8}]\]"
        if {[lindex $data $index] ne $want} { lappend faults "[lindex $data $index] where $want belongs" }
    }
    check "pin order bytes" [expr {[llength $faults] == 0}] "[llength $faults] faults, first [lindex $faults 0]"
}

# CHANNELS
# Partitions form a 2 x 2 array: core 0 upper west, core 1 lower west, core 2 lower east, core 3 upper east.
if {[info exists partition_master]} {
    set boxes [dict create]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        regexp {(\d+)} [$inst getName] -> index
        dict set boxes $index [$inst getBBox]
    }
    check "partition count" [expr {[dict size $boxes] == 4}] "[dict size $boxes] partitions"
    if {[dict size $boxes] == 4} {
        set b0 [dict get $boxes 0]
        set b1 [dict get $boxes 1]
        set b2 [dict get $boxes 2]
        set b3 [dict get $boxes 3]
        set arranged [expr {[$b0 yMin] > [$b1 yMax] && [$b3 yMin] > [$b2 yMax] \
            && [$b3 xMin] > [$b0 xMax] && [$b2 xMin] > [$b1 xMax]}]
        check "partition array" $arranged "cores are not at upper west, lower west, lower east, upper east"
        set widths [list \
            [microns [expr {[$b3 xMin] - [$b0 xMax]}]] [microns [expr {[$b2 xMin] - [$b1 xMax]}]] \
            [microns [expr {[$b0 yMin] - [$b1 yMax]}]] [microns [expr {[$b3 yMin] - [$b2 yMax]}]]]
        set wide [lmap width $widths { expr {$width > $channel_limit + 1e-6 ? $width : [continue]} }]
        puts "Channels: [join [lmap width $widths { format %.3f $width }] {, }] um"
        check "channel width" [expr {[llength $wide] == 0}] "channels of $wide um, limit $channel_limit um"
    }
}

# SCAN CHAINS
# The tracing reads each cell's function from the Liberty files.
source scripts/scan_trace.tcl
read_libraries

set flops {}
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set chain_faults {}
set chained 0
set complete 0
set odd {}
dict for {clock indexes} $chains {
    foreach index $indexes {
        set chain [trace_chain $index $clock flops]
        set members [dict get $chain members]
        set blocks [dict get $chain blocks]
        set end [dict get $chain end]
        set length [llength $members]
        incr chained $length
        lappend chain_faults {*}[dict get $chain faults]
        if {[dict get $chain odd_links]} { lappend odd $index }
        if {$length && [string match $sync_first_stage [lindex $members end]]} {
            lappend chain_faults "chain $index ends on the synchronizer stage [lindex $members end]"
        }

        # At the top the chain passes cores 0 to 3 in turn, then the top's own flops.
        set want_blocks {}
        if {[info exists scan_segment_master]} {
            foreach entry [lsort -integer -index 0 [lmap inst $macros {
                if {[[$inst getMaster] getName] ne $scan_segment_master} continue
                regexp {(\d+)} [$inst getName] -> number
                list $number [$inst getName]
            }]] { lappend want_blocks [lindex $entry 1] }
        }
        set ok [expr {$end eq "scan_out\[$index\]" && $blocks eq $want_blocks && $length > 0}]
        if {!$ok && $end ne ""} { lappend chain_faults "chain $index runs through {$blocks} to $end" }
        if {$ok} { incr complete }
        puts "Chain $index on $clock: $length flops, [dict get $chain inverters] inverters between them,\
            after [expr {[llength $blocks] ? $blocks : "no partition"}], to $end"
    }
}
set loose [lmap {name used} $flops { expr {$used ? [continue] : $name} }]
check "scan chains" [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults, first [lindex $chain_faults 0]"
check "scan chain polarity" [expr {[llength $odd] == 0}] \
    "an odd number of inverters between stages of chains [lsort -unique $odd], where only the flops should invert"
check "scan chain count" [expr {$complete == 9}] "$complete whole chains, wants 9"
check "scan coverage" [expr {[llength $loose] == 0 && $chained > 0}] \
    "[llength $loose] of [dict size $flops] scan flops on no chain, first [lindex $loose 0]"

# SCAN ENABLE
# The scan enable reaches the SE pin of every scan flop through a buffer tree, and its port drives no more than
# the placement's fanout limit.
set enable [[$block findBTerm $scan_enable] getNet]
set nets [list $enable]
set reached 0
set widest 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[string match $scan_flop_pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[$inst getFirstOutput] getNet]
        }
    }
    if {$net eq $enable} { set port_loads $loads }
}
check "scan enable tree" [expr {$reached == [dict size $flops] && $port_loads <= $max_fanout}] \
    "$reached of [dict size $flops] SE pins reached, $port_loads loads on the port's net"

# LISTED MISSES
# A miss listed in signoff/pending under floorplan_LEVEL_NAME is printed but does not fail the
# check, and a listed row under which nothing fails is itself a failure, so the list stays true.
set listed {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match "floorplan_${level}_*" $key]} { lappend listed $key }
    }
    close $file
}
set open_failures {}
foreach failure $failures key $failed_keys {
    if {$key in $listed} {
        puts "LISTED  $failure ($key)"
    } else {
        lappend open_failures $failure
    }
}
foreach key $listed {
    if {$key ni $failed_keys} { lappend open_failures "pending row $key lists nothing that fails: remove it" }
}
set failures $open_failures

# RESULT
puts "floorplan: $passed passed, [llength $failures] failed"
if {[llength $failures]} {
    foreach failure $failures { puts stderr "check_floorplan: $failure" }
    exit 1
}
exit 0
