# Scan flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swaps {dfrtp sdfrtp dfstp sdfstp dfxtp sdfxtp edfxtp sedfxtp dfbbp sdfbbp}

# scan_replace picks the variants with an extra Q_N output, 7 to 12% larger, so the swap is done here
# with the instance names kept. SCD takes the flop's own Q until the chains are stitched.
set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} $name -> kind size] || ![dict exists $swaps $kind]} {
        continue
    }
    set scan_kind [dict get $swaps $kind]
    set master [$db findMaster sky130_fd_sc_hd__${scan_kind}_$size]
    if {$master eq "NULL"} {
        set master [$db findMaster sky130_fd_sc_hd__${scan_kind}_1]
    }

    set old_name [$inst getName]
    set scan [odb::dbInst_create $block $master ${old_name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    set q [[$scan findITerm Q] getNet]
    if {$q ne "NULL"} {
        [$scan findITerm SCD] connect $q
    }
    odb::dbInst_destroy $inst
    $scan rename $old_name
    incr count
}

utl::info FLW 931 "$count flops swapped for scan flops"
