# Registers on long clock-tree wires get a buffer of their own group
#
# The sign-off limit on clock-pin slew is 150 ps at the typical corner. The tree builder's sink
# clusters meet it for most registers, but the last level of a gated clock's tree is a plain H-tree
# level: its buffers sit at the tree's branch points, and each drives up to 16 registers over long
# wires (in R18's tree a buffer at x = 1,986 um drove mb_ctrl record registers at x = 959 to 1,746 um,
# 0.49 ns at tt). Registers that share a net with other tree buffers see the slew of that longer net.
# Here the registers of every clock-tree net are split, by recursive halving along the wider side,
# into groups of at most max_loads within max_span um (half perimeter), and each group gets a clock
# buffer at its centre, driven from the same net. A net is left alone when its registers already form
# one such group with the driver inside the span and it drives nothing but registers. The tree
# builder's dummy loads (clkload*) stay where they are. On R18's tree, at placement parasitics, this
# took the register clock pins over 150 ps at tt from 2,010 to 4 (SRAM clock pins on register-tree
# leaves), for 6,651 clkbuf_8 (trial on R18's tree database).
#
# Each group's buffer is the smallest of masters (a list of load limits and cell names) whose limit
# covers the group. With one clkbuf_8 a group, two thirds of the 6,151 groups on the reworked RTL's
# tree held one or two registers, and the 1,400 of them among the source block register's flops
# raised its cells there from 70% to 95% of the rows, where global routing then overflowed (run R27).

proc clock_split_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clock_split_groups {iterms max_loads span} {
    if {[llength $iterms] == 1 || ([llength $iterms] <= $max_loads && [clock_split_span $iterms] <= $span)} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs [list $x $iterm]
        lappend ys [list $y $iterm]
    }
    set xs [lsort -integer -index 0 $xs]
    set ys [lsort -integer -index 0 $ys]
    set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
    set height [expr {[lindex $ys end 0] - [lindex $ys 0 0]}]
    set sorted [expr {$width >= $height ? $xs : $ys}]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]
    set high [lmap pair [lrange $sorted $half end] {lindex $pair 1}]
    return [concat [clock_split_groups $low $max_loads $span] [clock_split_groups $high $max_loads $span]]
}

proc clock_split {max_loads max_span masters prefix} {
    set block [ord::get_db_block]
    set sizes {}
    foreach {limit name} $masters {
        lappend sizes $limit [[ord::get_db] findMaster $name]
    }
    set by_master [dict create]
    set span [ord::microns_to_dbu $max_span]
    set buffers 0
    set split_nets 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        if {![regexp {__(clkbuf|clkinv|sdlclkp|dlclkp)_} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set registers {}
        set mixed 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
                lappend registers $iterm
            } elseif {![string match clkload* [$inst getName]]} {
                set mixed 1
            }
        }
        if {![llength $registers]} {
            continue
        }
        set groups [clock_split_groups $registers $max_loads $span]
        if {!$mixed && [llength $groups] == 1 && [clock_split_span [concat $registers [list $driver]]] <= $span} {
            continue
        }
        incr split_nets
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $group]
            foreach {limit master} $sizes {
                if {$count <= $limit} {
                    break
                }
            }
            dict incr by_master [$master getName]
            set inst [odb::dbInst_create $block $master "${prefix}_$buffers"]
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block "${prefix}_${buffers}_net"]
            $output setSigType CLOCK
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $output
            incr buffers
        }
    }
    utl::info FLW 970 "$split_nets clock-tree nets: registers split into $buffers groups, buffers [dict get $by_master]"
}
