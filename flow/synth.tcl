# The flow's synthesis, with ABC mapping against a delay target (flow/abc.script)

# The flow's area script gives ABC no delay target, so ABC takes the longest path it sees as the
# target and recovers area on every other path up to it. A register enable with about a thousand loads
# reads as 61 to 66 ns to ABC, so recon8x8's adders came out as nand2 ripple chains (run R25). Our
# script hands the map step the target of ABC_CLOCK_PERIOD_IN_PS.
set ::venc_abc_script [file join [file dirname [file normalize [info script]]] abc.script]
proc abc {args} {
    set at [lsearch -exact $args -script]
    if {$at >= 0} {
        lset args [expr {$at + 1}] $::venc_abc_script
    }
    yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
