# Setup repair on placed wires at both corners

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Buffers from the repairs join the supplies here, since the flow connects them only later.
global_connect

foreach corner {slow fast} {
    puts "Worst slack per path group at the $corner corner"
    report_checks -scenes $corner -path_delay min_max -format slack_only
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
