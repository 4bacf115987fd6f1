# Scan flops in the spine

source flow/scripts/top_load.tcl
source $env(SCAN_SWAP_TCL)
load_stage 3_pdn

scan_swap scan_en

# The lamar_sync flops go back to plain flops, so that no chain passes a
# synchroniser. The reset synchronisers' flops have an asynchronous reset and
# were never swapped.
set db [ord::get_db]
set block [ord::get_db_block]
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {*_sync.*} $name] ||
        ![regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${drive}_ASAP7_75t_$vt] ${name}_unscan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$plain findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $plain rename $name
    incr restored
}
puts "scan swap: $restored synchroniser flops kept out of the chains"
if {$restored == 0} {
    error "no lamar_sync flop found"
}
global_connect

write_db $build/4_scan.odb
