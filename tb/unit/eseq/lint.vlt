`verilator_config
// Stage E reads only some fields of the picture record and of the unit tags
lint_off -rule UNUSEDSIGNAL -file "*rtl/enc_seq*.sv" -match "*'cfg'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/enc_seq*.sv" -match "*_tag'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/enc_seq*.sv" -match "*'sb_rd_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/enc_seq*.sv" -match "*'copy_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/enc_seq*.sv" -match "*'rec8_data'*"
lint_off -rule SYNCASYNCNET -file "*rtl/enc_seq*.sv"
lint_off -file "*build/eseq/*"
