source flow/common.tcl
read_layouts
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def build/$level/$stage/$stage.def

# The supply straps would hide the cells and wires. They are dropped here, in a session that saves nothing.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
# A width of 800 pixels keeps the committed picture small.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
save_image -width $width build/$level/$stage/layout.png
