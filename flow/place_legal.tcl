# Legal placement straight from global placement, for the CI checks
#
# CI stops at global placement, because the resizer needs hours at this size. Detailed placement and
# the supply connections make the database legal, so the placement, grid and floorplan checks apply.

read_db $::env(FLOW_RESULTS)/3_3_place_gp.odb

detailed_placement
global_connect
puts "check_placement: [check_placement]"

write_db $::env(FLOW_RESULTS)/3_legal.odb
