# Worst slack through a port over the paths that end at a clocked check or an output
proc port_slack {port side} {
    set worst none
    foreach end [find_timing_paths -through $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
        if {[$end target_clk] ne "NULL"} {
            set slack [sta::time_sta_ui [$end slack]]
            set worst [expr {$worst eq "none" ? $slack : min($worst, $slack)}]
        }
    }
    return [expr {$worst eq "none" ? $worst : [format %.4f $worst]}]
}
