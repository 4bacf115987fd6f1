# Final views of the slice from the placement-level abstract script
# The script reads SLICE_DIR/6_dpl.odb and writes SLICE_DIR/abstract, so the
# make rule points SLICE_DIR at a folder that links those to final.odb and
# abstract_final. Its estimate of the wires is replaced by the extracted
# SPEF, and the clock is propagated, as for the routed block at the top.
set ::clock_tree_built 1
rename estimate_parasitics placement_estimate_parasitics
proc estimate_parasitics {args} {
    read_spef $::env(ABSTRACT_SPEF)
}
source flow/scripts/write_abstract.tcl
