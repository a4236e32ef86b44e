# EXTRACTION IN THE OPEN ROUTER
# The router's own extraction splits a straight wire into resistors of at most 50 ohm and spreads its couplings
# along them. The open router's extraction keeps each straight wire as one resistor with its couplings at the
# ends, and reads a long wire's delay later: on the top's fill paths over the upper partitions, 15 ps of setup
# at SS on one path (runs/top-close.rst). The closing stage repairs and checks on this extraction. It runs in
# the open router, from the DEF, since the open router can't read the other's database.
#   LEVEL, DEF: the layout; SPEF: the parasitics written; PARTITION_VIEWS: a folder of partition views in place
#   of the partition's own abstract
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
if {[info exists ::env(PARTITION_VIEWS)]} { set lefs [string map [list build/merge_core/abstract $::env(PARTITION_VIEWS)] $lefs] }
foreach file $lefs { read_lef $file }
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance. The platform's RC settings do, in kilohms a cut.
set count 0
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
        incr count
    }
}
close $file
if {$count == 0} { error "extract: no cut resistance in $platform/setRC.tcl" }

# The rules hold one corner; the timer reads it at SS and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
