# The slices are hardened with their default parameters, so the values that
# the black box instances carry are dropped; the netlist readers reject them.
setparam -unset PTT_ENTRIES t:lamar_sf_slice
