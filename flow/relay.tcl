# Buffer chains on long nets

# A chain of buffers runs from the net's driver (or input port) towards the centre of its loads, one
# every step microns, and the last buffer takes over every load. The first buffer sits at the driver,
# so that a weak port driver sees only a short wire.
proc relay_net {net master_name step prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set core [$block getCoreArea]

    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        return 0
    }
    if {$driver ne ""} {
        lassign [$driver getAvgXY] found x0 y0
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set dx [expr {$sum_x / [llength $loads] - $x0}]
    set dy [expr {$sum_y / [llength $loads] - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {int($length / [ord::microns_to_dbu $step])}]
    if {$count < 1} {
        return 0
    }

    # Buffers along an L, first in x
    set source $net
    for {set k 0} {$k < $count} {incr k} {
        set distance [expr {$k * $length / $count}]
        if {$distance <= abs($dx)} {
            set x [expr {$x0 + ($dx < 0 ? -$distance : $distance)}]
            set y $y0
        } else {
            set x [expr {$x0 + $dx}]
            set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($distance - abs($dx))}]
        }
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]

        set inst [odb::dbInst_create $block $master "${prefix}_$k"]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${prefix}_net_$k"]
        $output setSigType [$net getSigType]
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $output
        set source $output
    }

    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    return $count
}
