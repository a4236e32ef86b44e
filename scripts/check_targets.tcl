# Usage: LEVEL=merge_core DEF=build/merge_core/final/final.def openroad -no_init -exit scripts/check_targets.tcl
# GROUTE may name another folder of global route reports than build/$LEVEL/groute.

source flow/common.tcl
read_layouts
read_def $::env(DEF)
puts "Layout: $::env(DEF)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

# A miss listed in signoff/pending under targets_LEVEL_NAME (NAME with every other character than a letter or
# digit as an underscore) is printed but does not fail, and a listed row under which nothing fails is a failure.
proc target {name ok figure limit} {
    global failures pending_keys level used_keys
    set key targets_${level}_[regsub -all {[^A-Za-z0-9]+} $name _]
    if {!$ok && $key in $pending_keys} {
        puts [format "LISTED  %s: %s (limit %s, %s)" $name $figure $limit $key]
        lappend used_keys $key
        return
    }
    set state [expr {$ok ? "pass" : "FAIL"}]
    puts [format "%s  %s: %s (limit %s)" $state $name $figure $limit]
    if {!$ok} { lappend failures $name }
}

# PENDING may name another list, so that the tests of this check see every miss.
set pending_keys {}
set used_keys {}
set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending]} {
    set file [open $pending]
    foreach line [split [read $file] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match "targets_${level}_*" $key]} { lappend pending_keys $key }
    }
    close $file
}

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# TARGETS
# The specification's limits that neither the settings nor the locked limits hold.
set slvt_limit 32.0                         ;# percent of the cells counted below
set utilization_range {-0.5 4.0}            ;# points about the settings' utilization

# SLVT SHARE
# Counted over the standard cells that carry logic, tie cells and the flow's buffers included. Taps, fillers
# and decaps are left out: they carry no logic, the fillers take the threshold of the cells beside them, and
# the taps are all LVT, so either would tie the figure to white space. Macros have no threshold to choose. At
# the top the partitions are macros and are counted in their own run, and a share under the limit at every
# level keeps the whole block under it.
set counted 0
set slvt 0
set unknown {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
    set name [[$inst getMaster] getName]
    incr counted
    if {[string match *_SL $name]} {
        incr slvt
    } elseif {![string match *_L $name]} {
        lappend unknown $name
    }
}
set unknown [lsort -unique $unknown]
if {$counted == 0 || [llength $unknown]} {
    target "SLVT share" 0 "$counted cells, threshold unknown for [llength $unknown] masters, first [lindex $unknown 0]" \
        "$slvt_limit %"
} else {
    set share [expr {100.0 * $slvt / $counted}]
    target "SLVT share" [expr {$share <= $slvt_limit}] [format "%.1f %% (%d of %d cells)" $share $slvt $counted] \
        "$slvt_limit %"
}

# UTILIZATION
# Cells, taps and macros over the core, as the floorplan sizes the outline: fillers and decaps are white
# space. The range is the floorplan check's: the outline is frozen, and clock tree and repair buffers that push
# the figure past it take the room that the target leaves for routing.
if {[info exists utilization]} {
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set figure [expr {100.0 * $area / $core_area}]
    lassign [lmap offset $utilization_range { expr {100.0 * $utilization + $offset} }] low high
    target "utilization" [expr {$figure >= $low && $figure <= $high}] \
        [format "%.1f %% over a core of %.1f x %.1f um" $figure [microns [$core dx]] [microns [$core dy]]] \
        [format "%.1f to %.1f %%, target %.0f %%" $low $high [expr {100.0 * $utilization}]]
}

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
set pins 0
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want none
    foreach pattern $north_pins {
        if {[string match $pattern $name]} { set want north }
    }
    foreach pattern $west_pins {
        if {[string match $pattern $name]} { set want west }
    }
    set side [side_of $bterm]
    incr pins
    if {$side ne $want} { lappend misplaced "$name on the $side edge, wants $want" }
}
set figure "[expr {$pins - [llength $misplaced]}] of $pins pins on their edges"
if {[llength $misplaced]} { append figure ", first [lindex $misplaced 0]" }
target "pin sides" [expr {$pins > 0 && [llength $misplaced] == 0}] $figure "north: $north_pins; west: $west_pins"

# PIN ORDER
# West to east along the north edge the pins follow the order file, and the data bits come in bytes that
# alternate between read data and stream data from byte 0 on, least significant bit first.
if {[info exists pin_order_file]} {
    set north {}
    foreach bterm [$block getBTerms] {
        if {[side_of $bterm] eq "north"} {
            set box [$bterm getBBox]
            lappend north [list [$bterm getName] [expr {[$box xMin] + [$box xMax]}]]
        }
    }
    set placed [lmap entry [lsort -integer -index 1 $north] { lindex $entry 0 }]
    set file [open $pin_order_file]
    set ordered [lsearch -all -inline -not [split [string trim [read $file]] \n] #*]
    close $file
    set first ""
    for {set index 0} {$index < max([llength $placed], [llength $ordered])} {incr index} {
        if {[lindex $placed $index] ne [lindex $ordered $index]} {
            set first "position $index holds '[lindex $placed $index]' where the file has '[lindex $ordered $index]'"
            break
        }
    }
    set figure "[llength $placed] north pins against [llength $ordered] in the file"
    if {$first ne ""} { append figure ", $first" }
    target "pin order" [expr {[llength $ordered] > 0 && $first eq ""}] $figure "the order of $pin_order_file"

    set bus_pattern {^(m_axi_rdata|m_axis_tdata)\[}
    set data [lsearch -all -inline -regexp $placed $bus_pattern]
    set bits [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] $bus_pattern]]
    set faults {}
    for {set index 0} {$index < [llength $data]} {incr index} {
        set bus [expr {($index / 8) % 2 ? "m_axis_tdata" : "m_axi_rdata"}]
        set want "$bus\[[expr {8 * ($index / 16) + $index % 8}]\]"
        if {[lindex $data $index] ne $want} { lappend faults "[lindex $data $index] where $want belongs" }
    }
    set figure "[expr {[llength $data] / 8}] data bytes"
    if {[llength $faults]} { append figure ", [llength $faults] bits out of turn, first [lindex $faults 0]" }
    target "byte alternation" [expr {$bits > 0 && [llength $data] == $bits && [llength $faults] == 0}] $figure \
        "[expr {$bits / 8}] bytes, read data and stream data in turn"
}

# CHANNELS
# The partitions form a 2 x 2 array: core 0 upper west, core 1 lower west, core 2 lower east, core 3 upper east.
if {[info exists partition_master]} {
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        regexp {(\d+)} [$inst getName] -> index
        dict set boxes $index [$inst getBBox]
    }
    if {[lsort [dict keys $boxes]] ne {0 1 2 3}} {
        target "channel width" 0 "partitions [lsort [dict keys $boxes]], wants 0 to 3" "$channel um"
    } else {
        lassign [lmap index {0 1 2 3} { dict get $boxes $index }] core0 core1 core2 core3
        set arranged [expr {[$core0 yMin] > [$core1 yMax] && [$core3 yMin] > [$core2 yMax] \
            && [$core3 xMin] > [$core0 xMax] && [$core2 xMin] > [$core1 xMax]}]
        set widths [list \
            [microns [expr {[$core3 xMin] - [$core0 xMax]}]] [microns [expr {[$core2 xMin] - [$core1 xMax]}]] \
            [microns [expr {[$core0 yMin] - [$core1 yMax]}]] [microns [expr {[$core3 yMin] - [$core2 yMax]}]]]
        set figure [format "%.2f and %.2f um between the columns, %.2f and %.2f um between the rows" {*}$widths]
        if {!$arranged} { set figure "cores are not at upper west, lower west, lower east, upper east" }
        target "channel width" [expr {$arranged && [tcl::mathfunc::max {*}$widths] <= $channel + 1e-6}] \
            $figure "$channel um"
    }
}

# BANK-CHANNEL OVERFLOW
# The band runs from the top of the south tier to the foot of the north tier, as the layout places the banks.
# The congestion report lists every gcell over capacity in the last global route, the one that detailed
# routing starts from, and a gcell that reaches into the band counts. The route's record holds the band's count
# from the first route, before repair, and must be zero too.
if {[info exists band_master]} {
    set reports [expr {[info exists ::env(GROUTE)] ? $::env(GROUTE) : "build/$level/groute"}]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set south ""
    set north ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $band_master} continue
        set box [$inst getBBox]
        if {[$box yMax] < $middle} {
            set south [expr {$south eq "" ? [$box yMax] : max($south, [$box yMax])}]
        } else {
            set north [expr {$north eq "" ? [$box yMin] : min($north, [$box yMin])}]
        }
    }
    set missing {}
    foreach {variable name} {record overflow.txt congestion congestion.rpt} {
        if {![file readable $reports/$name]} {
            lappend missing $name
            set $variable ""
            continue
        }
        set file [open $reports/$name]
        set $variable [read $file]
        close $file
    }
    set markers [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer} $congestion]
    set listed [regexp -all -line {^violation type: } $congestion]
    set unread [lsearch -all -inline -not -regexp [split [string trim $congestion] \n] \
        {^(violation type: |\s+srcs: |\s+comment: |\s+bbox = |$)}]
    if {$south eq "" || $north eq ""} {
        target "bank-channel overflow" 0 "no tiers of $band_master on both sides of the middle" "0 gcells"
    } elseif {[llength $missing] || ![regexp -line {^band (\d+)$} $record -> first_route] \
            || [llength $markers] != 5 * $listed || [llength $unread]} {
        set reasons [lmap name $missing { format "no %s" $name }]
        if {![llength $missing] && ![info exists first_route]} { lappend reasons "no band count in overflow.txt" }
        if {[llength $markers] != 5 * $listed} { lappend reasons "$listed gcells with [expr {[llength $markers] / 5}] boxes" }
        if {[llength $unread]} { lappend reasons "[llength $unread] lines unread, first '[lindex $unread 0]'" }
        target "bank-channel overflow" 0 "cannot read $reports: [join $reasons {, }]" "0 gcells"
    } else {
        set band [list [microns $south] [microns $north]]
        set in_band 0
        foreach {-> x1 y1 x2 y2} $markers {
            if {$y2 > [lindex $band 0] && $y1 < [lindex $band 1]} { incr in_band }
        }
        target "bank-channel overflow" [expr {$in_band == 0 && $first_route == 0}] \
            [format "%d gcells over capacity in the band from y %.2f to %.2f um (%d over the die), %d in the first route" \
                $in_band {*}$band $listed $first_route] "0 gcells"
    }
}

# PARTITION CLOCK BALANCE
# The partition's registers are taken at its clock pin's arrival plus the partition's own mean register latency,
# written with its timing view of the corner, and must lie within the port registers' limit of the mean latency
# of the top's registers, at the slow and the fast corner. Parasitics come from SPEF, the routed level's
# extraction, where given, and are estimated from the placement otherwise.
if {[info exists partition_master]} {
    define_corners SS FF
    foreach corner {SS FF} {
        foreach file [dict get $corner_libraries $corner] { read_liberty -corner $corner $file }
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    source $platform/setRC.tcl
    if {[info exists ::env(SPEF)]} {
        read_spef $::env(SPEF)
        set wires "wires from $::env(SPEF)"
    } else {
        estimate_parasitics -placement
        set wires "wires estimated"
    }
    source flow/reports.tcl

    # The timer writes its reports to a stream of its own, which only its redirection catches.
    proc clock_arrival {pin corner} {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 $pin
        set text [sta::redirect_string_end]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
        expr {($early + $late) / 2}
    }

    set registers [register_clock_pins clk]
    foreach corner {SS FF} {
        set view [lsearch -inline -glob [dict get $corner_libraries $corner] *${partition_master}_$corner.lib]
        set inside ""
        if {![catch {open [file rootname $view].latency} file]} {
            regexp {^clk ([-0-9.]+)} [read $file] -> inside
            close $file
        }
        set latencies [lmap pin $registers { clock_arrival $pin $corner }]
        set unread [llength [lsearch -all $latencies ""]]
        set name "partition clock balance at $corner"
        if {$inside eq "" || [llength $registers] == 0 || $unread} {
            target $name 0 "cannot read: latency '$inside' from [file rootname $view].latency,\
                $unread of [llength $registers] register arrivals unread" "$port_skew_limit ps"
            continue
        }
        set average [mean $latencies]
        set offsets {}
        foreach index {0 1 2 3} {
            set pin [get_pins u_core$index/clk]
            lappend offsets [expr {[clock_arrival $pin $corner] + $inside - $average}]
        }
        set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
        target $name [expr {$worst <= $port_skew_limit}] \
            [format "cores 0 to 3 at %s ps from the mean latency of %.1f ps over %d registers, %s" \
                [join [lmap offset $offsets { format %+.1f $offset }] {, }] $average [llength $registers] $wires] \
            "$port_skew_limit ps"
    }
}

# RESULT
foreach key $pending_keys {
    if {$key ni $used_keys} { lappend failures "pending row $key lists nothing that fails" }
}
puts "targets: [llength $failures] failed"
if {[llength $failures]} {
    puts stderr "check_targets: failed [join $failures {, }]"
    exit 1
}
exit 0
