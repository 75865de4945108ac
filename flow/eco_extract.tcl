# Extraction of the routed layout for the timing repair on it (flow/eco.tcl), one corner a session
#
# Sign-off extracts the slow corner with the kit's max rules and the fast one with its min rules (the
# *.calibre sets). extract_parasitics drops the router's patches from the database, so this session
# writes only the SPEF and never the database.
# Environment: ECO_CORNER (slow or fast), ECO_INPUT (a database in the results folder)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
# The antenna check of the routed wires, for the repair (flow/eco.tcl)
if {$::env(ECO_CORNER) eq "slow"} {
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_before.log
}
set level [dict get {slow max fast min} $::env(ECO_CORNER)]
define_process_corner -ext_model_index 0 $level
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$level.calibre
write_spef $::env(RESULTS_DIR)/5_4_extract_[file rootname $::env(ECO_INPUT)]_$::env(ECO_CORNER).spef
utl::info FLW 972 "$::env(ECO_CORNER): extracted with the $level rules"
