lassign $argv level library_list work scan threads
if {$threads eq ""} {
    set threads 8
}

# LIBRARIES
set channel [open $library_list]
set libraries [lmap library [split [string trim [read $channel]] \n] { file normalize $library }]
close $channel

# CLOCKS
set channel [open designs/$level.json]
set design [read $channel]
close $channel
regexp {"clocks"\s*:\s*\[([^\]]*)\]} $design -> listed
set clocks [lmap {whole port} [regexp -all -inline {"port"\s*:\s*"(\w+)"} $listed] { set port }]

# UNDEFINED VALUES
# Where the reference holds an x, an undriven net or an incomplete case, any value of the
# netlist must pass there, and free x is not enough.
set golden_x free
set channel [open $work/in/ref.v.found]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+)} $line -> kind] && $kind in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel

proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

# JOB
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
    # Glitches and crossings between the clocks are left to the crossing check of sign-off.
    puts $job "control_rule: off"
}
if {$scan eq "scan"} {
    puts $job "constants: {scan_en: 0}"
}
puts $job {hints: ['in/stages']}
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
close $job
