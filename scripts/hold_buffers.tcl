# Counts the hold buffers of a layout by the endpoint group that they serve.
# Environment: DB (the database), OUT (the table), DEPTH (hierarchy levels kept in a group's name).
read_db $::env(DB)
set block [ord::get_db_block]
set depth [expr {[info exists ::env(DEPTH)] ? $::env(DEPTH) : 2}]

proc is_hold {inst} {
    expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

# Endpoint group: the sink's instance name without indices, cut to a few levels.
proc group_of {iterm} {
    global depth
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    regsub {\$.*$} $name "" name
    regsub -all {\[[0-9]+\]} $name "" name
    regsub -all {_[0-9]+_} $name "_" name
    set parts [split $name .]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        regsub {\[[0-9]+\]} [[$iterm getMTerm] getName] "" pin
        return "[join [lrange $parts 0 end] .]/$pin (macro)"
    }
    join [lrange $parts 0 [expr {min($depth, [llength $parts]) - 1}]] .
}

# FORWARD THROUGH HOLD BUFFERS
set counts [dict create]
set pairs [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set net [[$inst findITerm Y] getNet]
    set groups {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] { dict set groups "port [$bterm getName]" 1 }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold $load] || [string match {*buffer*} [$load getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                dict set groups [group_of $iterm] 1
            }
        }
    }
    if {![dict size $groups]} { error "hold buffer [$inst getName] reaches no endpoint" }

    # Startpoint group, back through buffers
    set source [[$inst findITerm A] getNet]
    set from ""
    for {set step 0} {$step < 64 && $from eq ""} {incr step} {
        if {[llength [$source getBTerms]]} { set from "port [[lindex [$source getBTerms] 0] getName]"; break }
        set driver [$source getFirstOutput]
        if {$driver eq "NULL"} { set from "undriven"; break }
        set driver_inst [$driver getInst]
        if {[is_hold $driver_inst] || [string match BUF* [[$driver_inst getMaster] getName]]} {
            set source [[$driver_inst findITerm A] getNet]
        } else {
            set from [group_of $driver]
        }
    }
    regsub {\[[0-9]+\]$} $from "" from
    regsub {_[0-9]+$} $from "" from
    set share [expr {1.0 / [dict size $groups]}]
    foreach group [dict keys $groups] {
        if {![dict exists $counts $group]} { dict set counts $group 0.0 }
        dict set counts $group [expr {[dict get $counts $group] + $share}]
        set pair "$from -> $group"
        if {![dict exists $pairs $pair]} { dict set pairs $pair 0.0 }
        dict set pairs $pair [expr {[dict get $pairs $pair] + $share}]
    }
}
if {$total == 0} { error "no hold buffers found in $::env(DB)" }

# TABLE
set rows [lsort -real -decreasing -index 1 [lmap {group count} $counts { list $group $count }]]
set out [open $::env(OUT) w]
puts $out "hold buffers: $total"
puts $out "endpoint group,buffers"
foreach row $rows { puts $out [format "%s,%.0f" {*}$row] }
puts $out ""
puts $out "startpoint group -> endpoint group,buffers"
foreach row [lsort -real -decreasing -index 1 [lmap {pair count} $pairs { list $pair $count }]] {
    if {[lindex $row 1] >= 5} { puts $out [format "%s,%.0f" {*}$row] }
}
close $out
puts "Hold buffers: $total in [dict size $counts] endpoint groups, table in $::env(OUT)"
