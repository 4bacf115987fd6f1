# Vectorless power estimate of a placed level at the typical corner, for
# sizing the grid before a workload's activity is available. Flops toggle at
# the activity given in POWER_ACTIVITY, and each SRAM counts at its assumed
# 3 mW on top of its own view.
set flow_home $::env(FLOW_HOME)
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set odb $::env(POWER_ODB)
set sdc $::env(POWER_SDC)
set activity $::env(POWER_ACTIVITY)

foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz] {
            read_liberty $lib
        }
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $odb
read_sdc $sdc

source $flow_home/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power
