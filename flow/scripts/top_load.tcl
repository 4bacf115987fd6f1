# Views and database shared by every top stage

source $env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lef $env(TOP_LEFS_LIST) {
    read_lef $lef
}
foreach lib $env(TOP_LIBS_LIST) {
    read_liberty $lib
}

set build $env(TOP_BUILD)

proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_sdc flow/sdc/lamar_sf.func.sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}
