# Top global placement and scan chains

source flow/scripts/top_load.tcl
source $env(SCAN_STITCH_TCL)
load_stage 4_scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# A buffer on every switching port. Those of the cluster ports are pulled into
# the margin rows between their slice and the die edge.
buffer_ports

# One site of padding on each side leaves room for later repair. Timing-driven
# mode is left off: its repair pass alone ran past four minutes here.
global_placement -density 0.6 -pad_left 1 -pad_right 1

# Chains 0 to 2 on clk and chain 3 on clk_reg, in placement order
scan_stitch -chains {0 1 2 3} -max_length $env(TOP_SCAN_MAX_LENGTH) \
    -report $build/reports/5_gpl_scan_chains.txt

write_db $build/5_gpl.odb
