# Writes a copy of the placed slice with SRAM 1 turned to face west, the
# input on which the floorplan check must fail
set source $::env(BAD_SOURCE)
set target $::env(BAD_TARGET)

read_db $source
set block [ord::get_db_block]

set flipped ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master == "fakeram_256x128" && [$inst getOrient] == "R0"} {
        set flipped $inst
        break
    }
}
if {$flipped == ""} {
    puts "make_bad_floorplan: no SRAM in R0 to flip"
    exit 1
}

$flipped setPlacementStatus PLACED
$flipped setOrient MY
puts "make_bad_floorplan: [$flipped getName] turned to MY"
write_def $target
