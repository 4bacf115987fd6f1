# Scan flop swap by odb, for the slice and the top
#
# OpenROAD's scan_replace crashes on this kit, so each DFFHQNx<n> becomes an
# SDFHx<n> of the same threshold voltage. Both have only QN, so D, CLK and QN
# keep their nets. SE goes to the scan enable port and SI stays open until
# the chains are stitched after global placement.

proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findBTerm $enable_port]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        error "scan enable port $enable_port not found"
    }
    set enable_net [$enable getNet]

    set swapped 0
    set other {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
            if {![string match SDF* $master_name] && ![string match ICG* $master_name]} {
                dict incr other $master_name
            }
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "no scan flop for $master_name"
        }

        # dbInst swapMaster needs identical terminals, so the flop is
        # replaced by a new instance that takes over its name and nets.
        set name [$inst getName]
        set scan [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        if {[$inst isPlaced]} {
            $scan setOrient [$inst getOrient]
            $scan setLocation {*}[$inst getLocation]
            $scan setPlacementStatus [$inst getPlacementStatus]
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "scan swap: $swapped flops"
    dict for {master_name count} $other {
        puts "scan swap: $count $master_name left without scan"
    }
    return $swapped
}
