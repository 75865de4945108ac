# Constraints, placement and supplies of the placed database
#
# Usage: openroad -exit scripts/check_place.tcl, with FLOW_RESULTS, FLOW_LOGS and FLOW_PLATFORM in the environment
# (PLACED_ODB names another database than the flow's 3_place.odb).
# Each mode's SDC is read in a session of its own (CHECK_MODE set), whose output this one scans.

set root [file normalize [file dirname [info script]]/..]
set odb_file $::env(FLOW_RESULTS)/3_place.odb
if {[info exists ::env(PLACED_ODB)]} {
    set odb_file $::env(PLACED_ODB)
}
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(FLOW_PLATFORM)/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

proc read_views {} {
    global cell_libs sram_lib odb_file
    define_corners slow fast
    read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner slow $sram_lib
    read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner fast $sram_lib
    read_db $odb_file
    # OPEN_PIN (INSTANCE/PIN) takes that pin off its net in every session, which must fail the check
    if {[info exists ::env(OPEN_PIN)] && $::env(OPEN_PIN) ne ""} {
        regexp {^(.*)/([^/]+)$} $::env(OPEN_PIN) -> instance pin
        [[[ord::get_db_block] findInst $instance] findITerm $pin] disconnect
    }
}

# One mode, in a session of its own
if {[info exists ::env(CHECK_MODE)]} {
    read_views
    puts "CHECK read_sdc constraints/$::env(CHECK_MODE).sdc"
    read_sdc $root/constraints/$::env(CHECK_MODE).sdc
    puts "CHECK check_setup"
    check_setup -verbose
    puts "CHECK done"
    exit 0
}

set failures {}

# Constraints in each mode
# The SRAM's typical Liberty is read into both corners under one library name, and STA-1140 says only that.
foreach mode {func shift} {
    set ::env(CHECK_MODE) $mode
    set status [catch {exec openroad -no_init -exit [info script] 2>@1} output]
    unset ::env(CHECK_MODE)
    set complete 0
    set unclocked 0
    foreach line [split $output "\n"] {
        if {$unclocked && [regexp {^\s+(\S+)$} $line -> pin]} {
            lappend failures "$mode: unclocked pin $pin"
            continue
        }
        set unclocked 0
        if {[regexp {^CHECK done} $line]} {
            set complete 1
        } elseif {[regexp {unclocked register/latch pins?\.} $line]} {
            lappend failures "$mode: $line"
            set unclocked 1
        } elseif {[regexp {WARNING|ERROR|^Warning|^Error} $line] && ![regexp {STA-1140} $line]} {
            lappend failures "$mode: $line"
        }
    }
    if {!$complete} {
        lappend failures "$mode: the constraint check did not finish"
    }
    puts "$mode constraints read and check_setup run"
}

# The flow's own logs
# The synthesis step reads the committed SDC itself, so an object that it names and the netlist lacks shows there.
foreach log [lsort [glob -nocomplain $::env(FLOW_LOGS)/*.log]] {
    set channel [open $log r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-} $line] && ![regexp {STA-1140} $line]} {
            lappend failures "[file tail $log]: $line"
        } elseif {[regexp {\[ERROR } $line]} {
            lappend failures "[file tail $log]: $line"
        }
    }
    close $channel
}

# Placement
read_views
set block [ord::get_db_block]
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    if {[llength $failures] > 50} {
        puts "FAIL ... [expr {[llength $failures] - 50}] more"
    }
    puts "check-place: FAIL ([llength $failures] findings)"
    exit 1
}
puts "check-place: pass"
