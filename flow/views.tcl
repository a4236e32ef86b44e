source flow/common.tcl
set views build/$level/views
file mkdir $views

# ROUTED DATABASE
read_db build/$level/final/final.odb
read_libraries
set ::clock_tree_built 1
read_constraints

# NETLIST AND CONSTRAINTS
# Fillers and taps stay in the netlist as cells without pins. The constraints are those of the
# functional mode with the clocks propagated through the built tree.
write_verilog $views/$design.v
write_sdc $views/$design.sdc

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef
