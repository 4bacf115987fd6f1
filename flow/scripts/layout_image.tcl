# Picture of a placed level for the README: cells, macros and pins, without
# the supply grid and the routing layers that would hide them
read_db $::env(IMAGE_ODB)

set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
    lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options [file normalize $::env(IMAGE_PNG)]
