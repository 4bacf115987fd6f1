# The slices are hardened with their default parameters, so the values that
# the black box instances carry are dropped; the netlist readers reject them.
setparam -unset PTT_ENTRIES t:lamar_sf_slice

# Synthesis merges equal registers, which would leave one reset synchroniser
# for every output gate and one slice reset flop for all four rows. Keeping
# these flops holds each copy beside the logic that it serves.
setattr -set keep 1 {lamar_reset_sync*/t:$aldff}
setattr -set keep 1 {lamar_spine_row_station*/c:$driver$spn_rst_n}
