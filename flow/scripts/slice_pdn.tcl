# Slice power grid: M1/M2 rails, vertical M5 straps over the whole slice
source flow/scripts/slice_setup.tcl

read_kit
read_db $stage_dir/2_floorplan.odb
set_flow_options
read_constraints $::env(SLICE_SDC)
free_test_controls

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard-cell grid
# The M5 straps are the slice's supply pins. The top reaches them with via
# stacks from its M8/M9 grid wherever the two cross.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM grid
# The straps pass over the SRAMs, whose obstructions end at M4, and drop
# vias onto the macros' horizontal M4 supply pins where they cross.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Supply checks on the macros and taps, the only cells placed so far
check_supplies -floorplanning
check_macros
check_constraints pdn
write_stage 3_pdn
