# slack by path group
set slack_file [open $report_dir/slack.txt w]
puts $slack_file [format "%-6s %-6s %-14s %9s %11s %10s" corner check group wns_ns tns_ns failing]
set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups asynchronous {path delay}
foreach {corner check} {slow max fast max slow min fast min} {
    foreach group $groups {
        set worst ""
        set total 0.0
        set failing 0
        foreach path_end [find_timing_paths -path_delay $check -corner $corner -path_group [list $group] \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            set slack [$path_end slack]
            if {$worst eq ""} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst ne ""} {
            puts $slack_file [format "%-6s %-6s %-14s %9.3f %11.3f %10d" $corner $check [string map {" " _} $group] \
                [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
        }
    }
}
close $slack_file

# worst paths
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_design_area > $report_dir/area.txt
