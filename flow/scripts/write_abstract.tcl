# Placement-level abstract of the slice for the top, one corner a session
source flow/scripts/slice_setup.tcl

set corner $::env(ABSTRACT_CORNER)
read_kit $corner
read_db $stage_dir/6_dpl.odb
set_flow_options

# The SDC leaves out the clock driver in this session.
set ::timing_model_view 1
read_constraints $::env(SLICE_SDC)
estimate_parasitics -placement

set abstract_dir $stage_dir/abstract
file mkdir $abstract_dir
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $abstract_dir/${design}_$corner.lib
