# Buffers without loads
# The tree step orders the scan chains anew, which leaves the buffers that placement put on the old
# scan links without loads (935 on the R13d tree). Removing them in the tree step's own session stopped
# its timing repair (a crash, ORD-2018 or EST-0104 in R13d and R13e), so they go here, in a new session,
# through the resizer's remove_buffers, which keeps the timer's netlist in step. A buffer whose only
# load was a removed buffer is without loads in turn, so the search repeats until it finds none.
namespace eval dead_buffers {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set removed 0
    while {1} {
        set unloaded {}
        foreach inst [$block getInsts] {
            if {![regexp {__[a-z0-9]*(buf|dly)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
                continue
            }
            if {[string match *clk* [[$inst getMaster] getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    lappend unloaded [sta::find_instance [$inst getName]]
                }
            }
        }
        if {![llength $unloaded]} {
            break
        }
        set before [llength [$block getInsts]]
        remove_buffers {*}$unloaded
        set gone [expr {$before - [llength [$block getInsts]]}]
        incr removed $gone
        if {$gone < [llength $unloaded]} {
            utl::error FLW 964 "remove_buffers took $gone of [llength $unloaded] buffers without loads"
        }
    }
    utl::info FLW 965 "$removed buffers without loads removed"
}
