lassign $argv flat modes corners summary

# LISTED MISSES
# Negative slack passes only where its key is listed. A figure that is missing or unread always fails.
if {[catch {open signoff/pending} channel]} {
    puts "FAIL  signoff/pending  cannot be read"
    exit 1
}
set pending {}
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)} $line -> key]} { lappend pending $key }
}
close $channel

# FIGURES OF EACH MODE AND CORNER
set rows {}
set failures {}
set complete {}
foreach mode $modes {
    foreach corner $corners {
        set file $flat/${mode}_$corner/figures.txt
        set figures {}
        if {![catch {open $file} channel]} {
            set text [read $channel]
            close $channel
            foreach line [split $text \n] {
                set number {-?\d+\.\d+}
                if {[regexp "^(setup|hold) worst ($number) tns ($number) violations (\\d+) boundary ($number)\$" $line \
                    -> check worst total violations boundary]} {
                    dict set figures $check [list $worst $total $violations $boundary]
                }
            }
            if {[regexp -line {^complete$} $text]} {
                lappend complete ${mode}_$corner
            } else {
                set figures {}
            }
        }
        foreach check {setup hold} {
            set key flat_timing_${mode}_${corner}_$check
            if {![dict exists $figures $check]} {
                lappend rows [list $mode $corner $check - - - - FAIL]
                lappend failures "FAIL  $key  no figures in $file: the session stopped or did not run, see the log beside it"
                continue
            }
            lassign [dict get $figures $check] worst total violations boundary
            if {$worst >= 0} {
                set verdict pass
            } elseif {$key in $pending} {
                set verdict listed
            } else {
                set verdict FAIL
                lappend failures [format "FAIL  %s  negative slack: WNS %.2f ps, TNS %.2f ps, %d violating endpoints" \
                    $key $worst $total $violations]
            }
            lappend rows [list $mode $corner $check $worst $total $violations $boundary $verdict]
        }
    }
}

# SUMMARY
set channel [open $summary w]
set header [format "%-12s %-6s %-6s %10s %12s %10s %14s  %s" mode corner check "WNS (ps)" "TNS (ps)" violating "boundary (ps)" result]
foreach output [list $channel stdout] {
    puts $output "Flat timing across the hierarchy, routed partition netlist and parasitics in every partition instance"
    puts $output ""
    puts $output $header
    puts $output [string repeat - [string length $header]]
    foreach row $rows {
        lassign $row mode corner check worst total violations boundary verdict
        puts $output [format "%-12s %-6s %-6s %10s %12s %10s %14s  %s" $mode $corner $check $worst $total $violations $boundary $verdict]
    }
    puts $output ""
    foreach line $failures { puts $output $line }
}

# Clock arrivals at each level's port registers, for the reader of the file
foreach mode $modes {
    foreach corner $corners {
        puts $channel ""
        puts $channel "Clock arrivals, $mode at $corner:"
        if {"${mode}_$corner" ni $complete || [catch {open $flat/${mode}_$corner/clocks.rpt} clocks]} {
            puts $channel "  none"
            continue
        }
        foreach line [split [string trim [read $clocks]] \n] { puts $channel "  $line" }
        close $clocks
    }
}
close $channel

if {[llength $failures]} {
    puts "flat timing: [llength $failures] figures fail"
    exit 1
}
puts "flat timing: every figure passes or is listed"
