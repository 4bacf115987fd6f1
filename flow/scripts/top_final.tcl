# Top fill, final database and timing on extracted parasitics
source flow/scripts/top_corners.tcl

load_stage 9_vt

# Fill in every flavour, decaps first
set fill {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
check_placement -verbose
global_connect
check_layout

# Written ahead of extraction, which drops the router's patches
write_stage final
write_def $build/final.def
write_verilog $build/final.v

# Extraction
# The rules hold one process corner, so both timing corners read the same
# SPEF. The SDC's loads count only once the SPEF is read after them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/final.spef
}
read_built_constraints
foreach corner {ss ff} {
    read_spef -corner $corner $build/final.spef
}

check_constraints final
report_clock_tree final
report_corners final 10
