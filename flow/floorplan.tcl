source flow/common.tcl
open_stage floorplan
read_layouts
read_verilog $netlist
link_design $design
set_dont_use $dont_use

# AREA OF THE NETLIST
# Flops are counted at the size of their scan twin, which replaces them right after this stage.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[string match $flop_pattern [$master getName]]} {
        set master [$db findMaster [string map $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Netlist area: cells %.1f um2 (flops as scan flops), macros %.1f um2" $cell_area $macro_area]

# OUTLINE
foreach library [$db getLibs] {
    if {[set found [$library findSite $site]] ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
        set row_height [expr {[$found getHeight] / double($dbu)}]
    }
}
if {[info exists frozen_outline]} {
    lassign $frozen_outline rows sites
} elseif {[info exists utilization]} {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set rows [expr {int(ceil(sqrt($core_area * $aspect_ratio) / $row_height))}]
    set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
} else {
    set partition [$db findMaster $partition_master]
    set partition_width [expr {[$partition getWidth] / double($dbu)}]
    set partition_height [expr {[$partition getHeight] / double($dbu)}]
    set core_width [expr {2 * $partition_width + 3 * $channel}]
    set core_height [expr {2 * $partition_height + 3 * $channel + $strip_height}]
    set rows [expr {int(ceil($core_height / $row_height))}]
    set sites [expr {int(ceil($core_width / $site_width))}]
}
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_site_tracks
read_constraints

set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die [$block getDieArea]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f %%" \
    $core_width $core_height [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
source flow/$level/floorplan.tcl

# KEEP-OUTS
# A hard blockage over each macro and its halo keeps cells off the pin side, and tapcell cuts the rows to match.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [dict get $halos [[$inst getMaster] getName]] west south east north
    set box [$inst getBBox]
    set x1 [expr {max([$core xMin] / double($dbu), [$box xMin] / double($dbu) - $west)}]
    set y1 [expr {max([$core yMin] / double($dbu), [$box yMin] / double($dbu) - $south)}]
    set x2 [expr {min([$core xMax] / double($dbu), [$box xMax] / double($dbu) + $east)}]
    set y2 [expr {min([$core yMax] / double($dbu), [$box yMax] / double($dbu) + $north)}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
    $inst setPlacementStatus FIRM
}

# PIN CORNERS
# The pin side is the edge whose x the bank's pins share, and the band is on the side of the core's middle.
# The blockage is soft, since the rows there hold taps and end caps: global placement keeps cells out of
# it and legalization may still use it.
if {[info exists pin_corner_keepout]} {
    lassign $pin_corner_keepout across along
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pin_x [lmap iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            expr {[[$iterm getBBox] xCenter] / double($dbu)}
        }]
        set x_min [expr {[$box xMin] / double($dbu)}]
        set x_max [expr {[$box xMax] / double($dbu)}]
        set pin_west [expr {abs([lindex $pin_x 0] - $x_min) < abs([lindex $pin_x 0] - $x_max)}]
        set x1 [expr {$pin_west ? $x_min - $across : $x_max}]
        set x2 [expr {$pin_west ? $x_min : $x_max + $across}]
        if {[$box yMax] / double($dbu) < $middle} {
            set y1 [expr {[$box yMax] / double($dbu)}]
            set y2 [expr {$y1 + $along}]
        } else {
            set y2 [expr {[$box yMin] / double($dbu)}]
            set y1 [expr {$y2 - $along}]
        }
        set x1 [expr {max([$core xMin] / double($dbu), $x1)}]
        set x2 [expr {min([$core xMax] / double($dbu), $x2)}]
        create_blockage -region [list $x1 $y1 $x2 $y2] -soft
        puts [format "Pin corner keep-out of %s: %.2f %.2f %.2f %.2f" [$inst getName] $x1 $y1 $x2 $y2]
    }
}

close_stage floorplan
