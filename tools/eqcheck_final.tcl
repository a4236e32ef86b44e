lassign $argv level netlist work threads boxes
set scan_outputs {scan_out}

# A patched copy of the sources (the ECO) keeps its design list, sources and synthesis under EQUIV_SOURCES.
set sources [expr {[info exists ::env(EQUIV_SOURCES)] ? $::env(EQUIV_SOURCES) : ""}]
set synthesis [expr {$sources eq "" ? "build/$level/synth" : "$sources/$level/synth"}]

proc fail {message code} {
    global level
    puts "EQUIV FAIL $level: $message"
    exit $code
}

if {![file exists $netlist]} { fail "no netlist $netlist" 5 }
file delete -force $work
file mkdir $work/in

# LIBRARIES
# The slow corner's files, as the layout read them. A hardened partition is a black box here, compared at
# the pins of its RTL, so its timing view stays out.
set settings [interp create]
$settings eval [list set platform $::env(FLOW_HOME)/platforms/asap7]
$settings eval [list source flow/$level/settings.tcl]
set libraries [$settings eval { set libraries }]
interp delete $settings
foreach box $boxes {
    set libraries [lsearch -all -inline -not -glob $libraries */$box*]
}
set libraries [lmap library $libraries { file normalize $library }]
set channel [open $work/libraries.txt w]
puts $channel [join $libraries \n]
close $channel

# SOURCES
set channel [open [file join $sources designs/$level.json]]
set design [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
    fail "designs/$level.json has no file list" 5
}
set files [lmap file [regexp -all -inline {[^\s",]+} $listed] { file join $sources $file }]

# REFERENCE
set options {}
foreach library $libraries {
    lappend options --lib $library
}
foreach box $boxes {
    lappend options --blackbox $box
}
foreach port $scan_outputs {
    lappend options --remove-port $port
}
if {[catch { exec $::env(SYNTH) ref --top $level {*}$options --findings $work/in/ref.v.found -o $work/in/ref.v \
        {*}$files > $work/reference.log 2>@1 }]} {
    fail "no reference, see $work/reference.log" 5
}

# NETLIST
# The scan outputs become wires, as in the reference. Instances without pins (fillers, taps) are counted,
# since the checker drops them and must drop nothing else.
set input [open $netlist]
set output [open $work/in/net.v w]
set header ""
set pinless 0
set state before
while {[gets $input line] >= 0} {
    switch $state {
        before {
            if {[regexp "^module $level \\(" $line]} {
                set header $line
                set state header
            } else {
                puts $output $line
            }
            continue
        }
        header {
            append header " " $line
            if {![string match {*);} $line]} continue
            regexp {^module \S+ \((.*)\);$} $header -> listed
            set ports [lmap port [split $listed ,] { string trim $port }]
            foreach port $scan_outputs {
                if {$port ni $ports} { fail "$netlist has no port $port" 5 }
            }
            set ports [lmap port $ports { if {$port in $scan_outputs} continue; set port }]
            puts $output "module $level ([join $ports ",\n    "]);"
            set state body
            continue
        }
    }
    if {[regexp {^\s*output\s+(\[[^\]]+\]\s*)?(\S+);$} $line -> range port] && $port in $scan_outputs} {
        set line " wire $range$port;"
    } elseif {[regexp {^ \S+ \S+ \(\);$} $line]} {
        incr pinless
    }

    puts $output $line
}
close $input
close $output
if {$state ne "body"} { fail "$netlist has no module $level" 5 }

# JOB
# The synthesis stages guide the search. The checker refuses paths through links and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
file copy $synthesis/stages $work/in/stages
if {[catch { exec [info nameofexecutable] tools/eqcheck_job.tcl $level $work/libraries.txt $work scan $threads } message]} {
    fail "no job: $message" 5
}
cd [exec readlink -f $work]
set status [catch { exec $::env(EQUIV) --config job.yaml > equivalence.log 2>@1 } message options]
set code 0
if {$status} {
    lassign [dict get $options -errorcode] kind pid code
    if {$kind ne "CHILDSTATUS"} { fail $message 5 }
}

# VERDICT
# Only a proof passes, and it must stand in the report with nothing dropped beyond the pinless instances.
set report ""
if {[file exists report.json]} {
    set channel [open report.json]
    set report [read $channel]
    close $channel
}
set verdict none
set dropped {none none}
set points none
set wall 0
set memory none
regexp {"verdict":"([A-Z_ -]+)"} $report -> verdict
if {[regexp {"instances_dropped":\[(\d+),(\d+)\]} $report -> golden candidate]} {
    set dropped [list $golden $candidate]
}
regexp {"compare_points_compared":(\d+)} $report -> points
regexp {"wall_s":([0-9.]+)} $report -> wall
regexp {"peak_rss_mb":(\d+)} $report -> memory
set figures [format "%s points, %.0f s, %s MB" $points $wall $memory]
switch $code {
    0 {
        if {$verdict ne "EQUIVALENT"} { fail "exit 0, but the report gives $verdict" 5 }
        if {$dropped ne [list 0 $pinless]} {
            fail "instances dropped [join $dropped " and "], against $pinless without pins" 5
        }
        puts "EQUIV PASS $level: $figures"
    }
    1 { fail "not equal, $figures" 1 }
    2 { fail "undecided, $figures" 2 }
    default { fail "the checker refused the job or could not run (exit $code)" $code }
}
