# Port buffers beside their pins
# The flow's port buffering puts a buffer on each port, and global placement then draws it to its
# logic: on R33's layout 62 of the 80 port buffers stood over 500 um from their pins (up to 1,797 um),
# so the ports drove long nets from the pins, which the hand-off models' one lumped load per port
# cannot stand for (review row R49). Here each port buffer stands on the row next to its pin, fixed
# through the main global placement (flow/place_gp.tcl) and free again for legalization
# (flow/place_resize.tcl). Ports whose buffer later stages take away (the resets, whose synchronizers
# move to their pins, and the scan inputs, whose chains are ordered again after the clock tree) get a
# new one beside the pin there (flow/pre_cts.tcl, flow/scan_order.tcl).
namespace eval port_buffers {
    variable block [ord::get_db_block]

    proc is_buffer {inst} {
        return [regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]
    }

    # The buffer that a signal port meets: the only load of an input's net, the driver of an output's
    proc buffer_of {bterm} {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
            return NULL
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            return NULL
        }
        set inst [[lindex $iterms 0] getInst]
        if {![is_buffer $inst]} {
            return NULL
        }
        return $inst
    }

    # A legal-grid spot for a cell of master next to the pin of bterm, inside the core
    proc spot {bterm master} {
        variable block
        set core [$block getCoreArea]
        set row [lindex [$block getRows] 0]
        set site [$row getSite]
        set site_width [$site getWidth]
        set row_height [$site getHeight]
        lassign [$row getOrigin] row_x row_y
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x - [$master getWidth] / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $pin_y - [$master getHeight] / 2))}]
        set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
        set y [expr {$row_y + (($y - $row_y) / $row_height) * $row_height}]
        return [list $x $y]
    }

    proc signal_ports {} {
        variable block
        set ports {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {SIGNAL CLOCK}} {
                lappend ports $bterm
            }
        }
        return $ports
    }

    # Every port buffer to the row next to its pin, with the given placement status
    proc hold_at_pins {status} {
        set moved 0
        foreach bterm [signal_ports] {
            set inst [buffer_of $bterm]
            # The placement trees of the clocks are no port buffers: flow/pre_cts.tcl removes them.
            if {$inst eq "NULL" || [string match prebuf_* [$inst getName]]} {
                continue
            }
            lassign [spot $bterm [$inst getMaster]] x y
            $inst setLocation $x $y
            $inst setPlacementStatus $status
            incr moved
        }
        utl::info FLW 981 "$moved port buffers beside their pins, [string tolower $status]"
    }

    # Port buffers back to placed, for legalization
    proc release {} {
        set released 0
        foreach bterm [signal_ports] {
            set inst [buffer_of $bterm]
            if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
                incr released
            }
        }
        utl::info FLW 982 "$released port buffers free for legalization"
    }

    # A buffer beside the pin of an input port that meets its loads without one; returns the net that
    # the buffer drives (the port's own net when it already has a buffer)
    proc insert {name master_name prefix} {
        variable block
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 983 "no port $name"
        }
        set existing [buffer_of $bterm]
        if {$existing ne "NULL"} {
            return [[$existing findITerm X] getNet]
        }
        set net [$bterm getNet]
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_buffer]
        set out [odb::dbNet_create $block ${prefix}_buffered]
        # A net marked for the placement trees (flow/place_gp.tcl) keeps its mark on the loads' side.
        set marked [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $out
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        $out setDoNotTouch $marked
        lassign [spot $bterm $master] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        utl::info FLW 984 "$name: buffer [$inst getName] beside the pin"
        return $out
    }
}
