# Placement-level abstract of the slice for the top, one corner a session
source flow/scripts/slice_setup.tcl

# Typical libraries, read as read_kit reads the other two corners
proc read_typical_kit {} {
    source $::env(PLATFORM_TCL)
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
}

set corner $::env(ABSTRACT_CORNER)
if {$corner eq "tt"} {
    read_typical_kit
} else {
    read_kit $corner
}
read_db $stage_dir/6_dpl.odb
set_flow_options

# The SDC sets no driving cell in this session, since the model would
# carry its delay in every arc from the port.
set ::sdc_session model
read_constraints $::env(SLICE_SDC)
estimate_parasitics -placement

set abstract_dir $stage_dir/abstract
file mkdir $abstract_dir
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $abstract_dir/${design}_$corner.lib

# The model's setup and hold values with the SDC's derates (see the script)
source flow/scripts/view_derate.tcl
derate_model_checks $abstract_dir/${design}_$corner.lib
