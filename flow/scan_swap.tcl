# Scan flop swap
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }

    # Keep the reset synchronizers' flops out of the chains. Test mode bypasses them from the pins, and a chain
    # through a synchronizer's first stage would give it a second load.
    if {[string match "*reset_sync.sync_*" [$inst getName]]} {
        lappend kept "[$inst getName] ([$master getName])"
        continue
    }

    # Skip every other flop without a scan twin
    if {![regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
        if {![string match "SDF*" [$master getName]] && ![string match "ICG*" [$master getName]]} {
            lappend kept "[$inst getName] ([$master getName])"
        }
        continue
    }
    set scan_master [$db findMaster "SDF${edge}${drive}_${flavour}"]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for [$master getName]"
    }

    # Rebuild the flop on its scan twin
    # The twin has two more pins, so it takes the old name and nets instead of a swapped master. Its scan
    # enable and scan input stay open until the chains are stitched after global placement.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}

puts "scan_swap: $swapped flops now scan flops, [llength $kept] other sequential cells left as they are"
foreach entry $kept {
    puts "scan_swap:   $entry"
}
