# Stage C for the proofs, the units beside the list gather cut to free inputs
chformal -assert -remove
proc
memory -nomap
memory_map
opt_clean

# Clock gates and the units that read_slang left as black boxes
select -assert-count 34 t:clock_gate
select -assert-count 6 t:cavlc_header t:cavlc_block t:cavlc_pcm t:cavlc_format t:cavlc_pack t:cavlc_emulation
expose -evert t:clock_gate t:cavlc_header t:cavlc_block t:cavlc_pcm t:cavlc_format t:cavlc_pack t:cavlc_emulation
opt_clean

# The solver gives every register the same clock, so the registers behind the gather's clock gates
# are cut too. Their outputs are shared by both copies and their inputs compared in every cycle.
select -assert-count 36 w:*.gen_entry*.value w:*.gen_string*.string_value w:*.gen_string*.length_value %u %u %ci1 t:$dff %i
expose -evert-dff w:*.gen_entry*.value w:*.gen_string*.string_value w:*.gen_string*.length_value %u %u %ci1 t:$dff %i
opt_clean
