# Hand-off views of the final layout for chip integration, one step a session (mk/handoff.mk)

set step $::env(HANDOFF_STEP)
set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_DIR)
set work $out/work
set constraints $::env(HANDOFF_SDC_DIR)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(FLOW_PLATFORM)/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
file mkdir $work

# Every step but the constraints reads the final database
if {$step ne "sdc"} {
    if {$corner ne ""} {
        read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
        read_liberty $sram_lib
    }
    read_db $::env(FLOW_RESULTS)/6_final.odb
    set block [ord::get_db_block]
    if {[$block getName] ne $name} {
        error "handoff: the final database holds [$block getName], not $name"
    }
}

if {$step eq "views"} {
    # Netlist without the cells that have no signal pin (taps, fill, decaps)
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {!$signal_pins} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $out/$name.v

    # Abstract, layout and the DEF that the layout check counts vias in
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_def $work/$name.def
    file copy -force $::env(FLOW_RESULTS)/6_final.gds $out/$name.gds
}

if {$step eq "extract"} {
    # The kit's rules and its technology LEF give the cuts no resistance. We set the kit's values per
    # cut before extracting, as the sign-off command does, so that both extractions agree.
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $out/${name}_$corner.spef
    if {![file exists $out/${name}_$corner.spef]} {
        error "handoff: the extraction with the $rules rules found no routed net"
    }
    utl::info FLW 980 "$corner: extracted with the $rules rules"
}

# Worst setup and hold slack through each port that carries no clock, over the paths that end at a
# clocked check or at an output. A bound that only sets a max delay also ends paths at pins that a
# case analysis blocks (the test_mode muxes behind the reset ports), and those are left out.
source [file normalize [file dirname [info script]]/../scripts/port_slack.tcl]

proc write_port_slacks {report} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        if {[get_property $port direction] in {input output inout} && $port_name ni $clock_ports} {
            puts $report "slack $port_name [port_slack $port max] [port_slack $port min]"
        }
    }
}

if {$step eq "timing"} {
    # The block's own timing in one mode and corner, read as the sign-off command reads it
    read_spef $out/${name}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    # A load set after the SDC's first arrival query reaches the timer only through a fresh SPEF.
    read_spef $out/${name}_$corner.spef
    report_parasitic_annotation

    set report [open $work/timing_${mode}_$corner.txt w]

    # Arrival at each reference register, late for -max delays and early for -min ones, and its clock slew
    set text [read [set channel [open $constraints/$mode.sdc]]][close $channel]
    foreach {line variable clock} [regexp -all -inline -line {^\s*set (\w+) \[at_mean_arrival (\w+)\]} $text] {
        set reference [set ::$variable]
        if {[lindex $reference end-1] ne "-reference_pin"} {
            error "handoff: $clock has no reference register in $mode mode"
        }
        set pin [lindex $reference end]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set slew [get_property $pin slew_max_rise]
        puts $report [format "arrival %s %s %.3f %.3f %.4f %s" $variable $clock $late $early $slew [get_full_name $pin]]
    }

    # Slew that each input's driving cell gives it, for the model's constraints
    foreach port [all_inputs] {
        puts $report [format "slew %s %.4f %.4f" [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    }

    write_port_slacks $report
    close $report
}

if {$step eq "nominal"} {
    # The block's functional timing as write_timing_model sees it: the stand-alone constraints without
    # their derates, which the model sets aside while it is made
    read_spef $out/${name}_$corner.spef
    set ::clock_tree_built 1
    set ::timing_corner $corner
    read_sdc $out/${name}_func.sdc
    unset_timing_derate
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    read_spef $out/${name}_$corner.spef

    set report [open $work/nominal_$corner.txt w]
    write_port_slacks $report
    close $report
}

if {$step eq "sdc"} {
    # Stand-alone constraints, with each reference register's arrival written out for every corner
    set text [read [set channel [open $constraints/$mode.sdc]]][close $channel]
    set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
    set clocks {}
    foreach corner_name $corners {
        set report [open $work/timing_${mode}_$corner_name.txt]
        foreach line [split [read $report] \n] {
            if {[lindex $line 0] eq "arrival"} {
                lassign $line - variable clock late early
                dict set clocks $variable $clock
                dict set arrivals $corner_name ${variable}_late $late
                dict set arrivals $corner_name ${variable}_early $early
            }
        }
        close $report
    }
    if {![dict size $clocks]} {
        error "handoff: $mode.sdc asks for no mean clock arrival"
    }
    foreach variable [dict keys $clocks] {
        dict set arrivals bounds ${variable}_late [dict get $arrivals ss_100C_1v60 ${variable}_late]
        dict set arrivals bounds ${variable}_early [dict get $arrivals ff_n40C_1v95 ${variable}_early]
    }

    set table {}
    foreach corner_name [concat $corners bounds] {
        lappend table [format "    %-13s {%s}" $corner_name [dict get $arrivals $corner_name]]
    }
    set arrival_block [join [list \
        "# In this copy the reference registers' arrivals on the final layout are written out as numbers for" \
        "# each corner (ns, late for -max and early for -min), added to every input budget and taken from" \
        "# every output budget, so that no helper is needed to find them. Set timing_corner to the session's" \
        "# corner before reading this file. Left unset, -max takes the ss arrival and -min the ff one." \
        "if {!\[info exists timing_corner\]} {" \
        "    set timing_corner bounds" \
        "}" \
        "set clock_arrivals \{" \
        {*}$table \
        "\}" \
        "foreach {variable ns} \[dict get \$clock_arrivals \$timing_corner\] {" \
        "    set \$variable \$ns" \
        "}"] \n]

    set lines {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
            lappend lines $arrival_block
            continue
        }
        if {[regexp {^\s*set \w+ \[at_mean_arrival \w+\]\s*$} $line]} {
            continue
        }
        dict for {variable clock} $clocks {
            foreach side {max min} {
                set suffix [dict get {max late min early} $side]
                set pattern [format {\{\*\}\$%s -%s (\[expr \{([^{}]*)\}\]|(\S+))} $variable $side]
                if {[regexp $pattern $line whole value inner plain]} {
                    set budget [expr {$inner ne "" ? $inner : $plain}]
                    set sign [expr {[string match *set_output_delay* $line] ? "-" : "+"}]
                    set line [string map [list $whole "-clock $clock -$side \[expr {$budget $sign \$${variable}_$suffix}\]"] $line]
                }
            }
        }
        lappend lines $line
    }
    set result [join $lines \n]\n
    if {[regexp -line {^.*(\{\*\}\$|at_mean_arrival|mean_clock_arrival|^\s*source\s).*$} $result left]} {
        error "handoff: $mode.sdc keeps a line that needs the helper: $left"
    }
    set channel [open $out/${name}_$mode.sdc w]
    puts -nonewline $channel $result
    close $channel
}

# Start and end index of a pin group in a Liberty text
proc pin_group {text pin} {
    set start [string first "pin(\"$pin\") \{" $text]
    if {$start < 0} {
        error "handoff: the model has no pin group $pin"
    }
    set depth 0
    for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [list $start $i] } }
        }
    }
    error "handoff: the pin group $pin is not closed"
}

if {$step eq "model"} {
    # write_timing_model counts an input's driving cell into every arc of that port, the clock's into
    # all of them. We write the model from a copy of the stand-alone constraints in which each input
    # gets instead the slew that its driving cell gave it in the block's own timing. The model's arcs
    # do not follow the input slew, and with an ideal edge at the clock pin its whole tree came out fast.
    set text [read [set channel [open $out/${name}_func.sdc]]][close $channel]
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
    if {[lsearch -regexp $kept set_driving_cell] >= 0} {
        error "handoff: a set_driving_cell in ${name}_func.sdc spans lines"
    }
    set clock_slews {}
    set report [open $work/timing_func_$corner.txt]
    foreach line [split [read $report] \n] {
        if {[lindex $line 0] eq "slew"} {
            lassign $line - port rise fall
            lappend kept "set_input_transition -rise $rise \[get_ports {$port}\]" "set_input_transition -fall $fall \[get_ports {$port}\]"
        }
        if {[lindex $line 0] eq "arrival"} {
            dict set clock_slews [lindex $line 2] [lindex $line 5]
        }
    }
    close $report
    set model_sdc $work/${name}_func_model_$corner.sdc
    set channel [open $model_sdc w]
    puts $channel [join $kept \n]
    close $channel

    read_spef $out/${name}_$corner.spef
    set ::clock_tree_built 1
    set ::timing_corner $corner
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    set model $work/${name}_$corner.lib
    write_timing_model -library_name ${name}_$corner -cell_name $name $model
    set text [read [set channel [open $model]]][close $channel]

    # Ports bounded with set_max_delay -ignore_clock_latency (the resets) get their arcs from a second
    # model with ideal clocks. With propagated clocks write_timing_model subtracts the capturing
    # register's clock latency from their margin all the same, which made them look a whole tree
    # insertion better at the top than in the block. The ideal clocks keep the slew of the reference
    # register's clock pin, since the registers' setup times follow it.
    set unlatched [regexp -all -inline -line {^\s*set_max_delay\s.*-ignore_clock_latency.*-from \[get_ports \{?([^\]\}]+)\}?\]} \
        [join $kept \n]]
    if {[llength $unlatched]} {
        unset_propagated_clock [all_clocks]
        dict for {clock slew} $clock_slews {
            set_clock_transition $slew [get_clocks $clock]
        }
        write_timing_model -library_name ${name}_$corner -cell_name $name $work/${name}_${corner}_ideal.lib
        set ideal [read [set channel [open $work/${name}_${corner}_ideal.lib]]][close $channel]
        foreach {line ports} $unlatched {
            foreach port [get_full_name [get_ports $ports]] {
                set group [string range $ideal {*}[pin_group $ideal $port]]
                set text [string replace $text {*}[pin_group $text $port] $group]
            }
        }
    }

    # The model gives the supply pins as data inputs and leaves the area without its semicolon. We
    # make the supplies pg_pin groups on the corner's voltage, so that the chip's tools see no
    # unconnected input.
    regexp {nom_voltage\s*:\s*([0-9.]+);} $text - volts
    set voltage_map {}
    foreach bterm [$block getBTerms] {
        set supply [$bterm getSigType]
        if {$supply ni {POWER GROUND}} {
            continue
        }
        set pin [$bterm getName]
        set level [expr {$supply eq "POWER" ? $volts : 0.0}]
        set type [expr {$supply eq "POWER" ? "primary_power" : "primary_ground"}]
        append voltage_map "  voltage_map ($pin, $level);\n"
        set replacement "pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}"
        set text [string replace $text {*}[pin_group $text $pin] $replacement]
    }
    regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$voltage_map" text
    regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text
    set channel [open $out/${name}_$corner.lib w]
    puts -nonewline $channel $text
    close $channel
}
