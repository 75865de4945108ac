# Legal placement straight from global placement, for the CI checks
#
# CI stops at global placement, because the resizer needs hours at this size. Detailed placement and
# the supply connections make the database legal, so the placement, grid and floorplan checks apply.
# The rows blocked for global placement and the port buffers fixed for it are given back first, as in
# the flow (flow/band_rows.tcl, flow/port_buffers.tcl).

read_db $::env(FLOW_RESULTS)/3_3_place_gp.odb

source [file join [file dirname [info script]] band_rows.tcl]
band_rows::release
source [file join [file dirname [info script]] port_buffers.tcl]
port_buffers::release

detailed_placement
global_connect
puts "check_placement: [check_placement]"

write_db $::env(FLOW_RESULTS)/3_legal.odb
