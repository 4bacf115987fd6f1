# Extraction of one stage's database in a session of its own, for the top's
# ECO. Extraction orders every net's wires again in the database that it
# reads and drops the router's patches; the router then no longer takes
# those wires as routed (run r10: 2.7 million markers in the first pass of
# an ECO route that kept them). The ECO's own session therefore never
# extracts, and reads the SPEF that this session writes.
# EXTRACT_STAGE names the database, EXTRACT_NAME the SPEF.
source flow/scripts/top_corners.tcl

load_stage $env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/$env(EXTRACT_NAME).spef
