# Scan flops in the spine

source flow/scripts/top_load.tcl
source $env(SCAN_SWAP_TCL)
load_stage 3_pdn

scan_swap scan_en
global_connect

write_db $build/4_scan.odb
