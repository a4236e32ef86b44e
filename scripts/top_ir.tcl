# Static drop of the top with each partition's current spread over its supply pins.
# Environment: LEVEL, DB (the top's final database), POWER (the sign-off's power/instances.tsv of the top),
# BLOCK_MW (each partition's power in mW, from its own sign-off run), OUT (folder), LIMIT (percent).
source flow/common.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(OUT)
file mkdir $out
set volts 0.7

# LAYER RESISTANCE
# The kit's sheet and via resistances, as sign-off takes them.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
        V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# POWER
# Cells take the sign-off's figures. A partition's power goes on its instance, whose supply pins on M5 meet the
# top's straps at every via, so the analysis spreads it over them.
set file [open $::env(POWER)]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "top_ir: $::env(POWER) has no instance and total_w columns"
}
set powered 0
while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell
    set watts [lindex [split $line \t] end]
    if {$cell eq $partition_master || $watts <= 0} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "top_ir: no instance $name" }
    set_pdnsim_inst_power -inst $name -power $watts
    incr powered
}
close $file
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(BLOCK_MW) / 1000.0}]
    incr partitions
}
if {$powered == 0 || $partitions == 0} { error "top_ir: $powered cells and $partitions partitions with power" }

# SOURCES
# Each net is fed along its pin shapes on the top layer, a source every 2.7 um.
foreach net {VDD VSS} voltage [list $volts 0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set sources [open $out/$net.sources w]
    set count 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
                for {set y [expr {[$box yMin] / 1000.0 + 1.35}]} {$y < [$box yMax] / 1000.0} {set y [expr {$y + 2.7}]} {
                    puts $sources [format "%.3f, %.3f, 0.5, %.3f" $x $y $voltage]
                    incr count
                }
            }
        }
    }
    close $sources
    if {$count == 0} { error "top_ir: $net has no pin shapes" }
}

# DROP
set failed 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/$net.sources -voltage_file $out/$net.voltage.csv
    set worst 0.0
    set file [open $out/$net.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set drop [expr {$net eq "VDD" ? $volts - [lindex $fields end] : [lindex $fields end]}]
        if {$drop > $worst} { set worst $drop; set where [join [lrange $fields 0 1] /] }
    }
    close $file
    set percent [expr {100.0 * $worst / $volts}]
    puts [format "Drop on %s: %.3f %% (%.2f mV) at %s, limit %.1f %%, %d partitions at %.1f mW each" \
        $net $percent [expr {1000 * $worst}] $where $::env(LIMIT) $partitions $::env(BLOCK_MW)]
    if {$percent > $::env(LIMIT)} { incr failed }
}
exit [expr {$failed ? 1 : 0}]
