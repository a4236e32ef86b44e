set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
source tools/layout_hooks.tcl

# Each stage starts from the database of the one before it.
proc open_stage {stage {previous ""}} {
    global level
    file mkdir build/$level/$stage
    if {$previous ne ""} {
        read_db build/$level/$previous/$previous.odb
    }
    read_libraries
}

proc read_libraries {} {
    global libraries
    foreach file $libraries {
        read_liberty $file
    }
}

proc read_layouts {} {
    global lefs
    foreach file $lefs {
        read_lef $file
    }
}

proc read_constraints {} {
    global sdc platform min_layer max_layer
    read_sdc $sdc
    source $platform/setRC.tcl
    set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
}

proc close_stage {stage} {
    global level
    write_db build/$level/$stage/$stage.odb
    write_def build/$level/$stage/$stage.def
}
