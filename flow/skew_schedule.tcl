source flow/settings.tcl

read_db $::env(DB)
source flow/views.tcl

# parasitics
# PARASITICS and FAST_PARASITICS are "placement" for an estimate from the placement, or the extracted SPEF of the
# routed design at the slow and the fast corner. the SPEF goes in ahead of the constraints, so that the port
# budgets count from the mean arrivals on the routed wires, as at sign-off
set parasitics $::env(PARASITICS)
set fast_parasitics $::env(FAST_PARASITICS)
if {$parasitics eq "placement" && $fast_parasitics eq "placement"} {
    source flow/tree_timing.tcl
    estimate_parasitics -placement
} else {
    foreach {corner file} [list slow $parasitics fast $fast_parasitics] {
        if {![file exists $file]} {
            error "parasitics: $file is neither placement nor a SPEF file"
        }
        read_spef -corner $corner $file
    }
    source flow/tree_timing.tcl
}

# functional mode as sign-off times it
# the tree timing frees scan_en for the flow's hold repair, and in this mode sign-off holds it at 0
set_case_analysis 0 [get_ports scan_en]

# worst setup and hold through each sink, over both corners with the derates as signed off
proc sink_slacks {pin} {
    set setup {}
    set hold {}
    foreach other [get_pins -of_objects [$pin instance]] {
        set slack [get_property $other slack_max]
        if {[string is double -strict $slack] && ($setup eq "" || $slack < $setup)} {
            set setup $slack
        }
        set slack [get_property $other slack_min]
        if {[string is double -strict $slack] && ($hold eq "" || $slack < $hold)} {
            set hold $slack
        }
    }
    return [list $setup $hold]
}

set sinks [clock_sinks]
set slacks {}
foreach pin $sinks {
    dict set slacks $pin [sink_slacks $pin]
}

# latencies with the late derate, with the early derate and without derate
# they count from each clock pin, so cfg_clk's source latency (the divider ahead of its pin) comes off
unset_clock_latency -source [get_clocks cfg_clk]
set derated [sink_latencies $sinks]
set early [sink_latencies $sinks min]
unset_timing_derate
set nominal [sink_latencies $sinks]
set failures {}
foreach pin $sinks {
    if {![dict exists $nominal $pin] || ![dict exists $derated $pin]} {
        lappend failures "sink [get_full_name $pin] has no propagated clock"
    }
}

# classes
# a flop that drives a macro is scheduled late even where it is also a port register
set reasons {}
foreach pin [port_register_clock_pins] {
    dict set reasons $pin port
}
foreach pin [late_driver_clock_pins] {
    dict set reasons $pin late
}
foreach pin [macro_clock_pins] {
    dict set reasons $pin macro
}

proc sink_group {pin reason clock} {
    if {$reason eq "late"} {
        if {[regexp {u_lbp_(c[01]_f[0-3])\.} [get_full_name $pin] -> port]} {
            return "macro-driving flops, line-buffer port $port"
        }
        if {[string match u_coef_store.* [get_full_name $pin]]} {
            return "macro-driving flops, coefficient store"
        }
        return "macro-driving flops, line store outside the ports"
    }
    switch $reason {
        macro {return "macro clock pins"}
        port {return "field-store port registers"}
    }
    if {$clock eq "core_clk"} {
        return "unscheduled core_clk sinks"
    }
    return "$clock sinks"
}

# domains
set domains {}
set groups {}
dict for {pin entry} $nominal {
    lassign $entry clock time
    set reason [expr {[dict exists $reasons $pin] ? [dict get $reasons $pin] : ""}]
    if {$reason ni {late macro}} {
        dict lappend domains $clock $time
    }
    dict lappend groups [sink_group $pin $reason $clock] $pin
}
foreach clock {core_clk cfg_clk vin0_clk vin1_clk vout_clk} {
    if {![dict exists $domains $clock]} {
        lappend failures "$clock reaches no unscheduled sink"
        dict set domains $clock 0.0
    }
}
set means [dict map {clock times} $domains {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
set core_mean [dict get $means core_clk]

# windows of the physical design, which the tree is built to
# {text low high}, in latency without derate
proc sink_window {group} {
    set mean $::core_mean
    switch -glob $group {
        "macro clock pins" {
            return [list "offset -0.80 to -0.50" [expr {$mean - 0.80}] [expr {$mean - 0.50}]]
        }
        "macro-driving flops*" {
            return [list "offset 0 to +0.25, at most 2.85 ns" $mean [expr {min($mean + 0.25, 2.85)}]]
        }
        "field-store port registers" {
            return {"2.64 to 2.85 ns" 2.64 2.85}
        }
        "unscheduled core_clk sinks" {
            return {"2.30 to 2.85 ns" 2.30 2.85}
        }
        "cfg_clk sinks" {
            return {"mean +0.30 within 0.15 of core_clk" -1e9 1e9}
        }
        default {
            return {"at most 1.5 ns" 0.0 1.5}
        }
    }
}

# specification
set core_sinks {}
dict for {pin entry} $derated {
    if {[lindex $entry 0] eq "core_clk"} {
        lappend core_sinks [list [lindex $entry 1] $pin]
    }
}
if {![llength $core_sinks]} {
    error "skew schedule: core_clk reaches no sink"
}
set latest [lindex [lsort -real -index 0 $core_sinks] end]
set capped 0
foreach row $core_sinks {
    if {[lindex $row 0] > 3.0} {
        incr capped
    }
}
set spec {}
lappend spec [list "core_clk insertion with the late derate, every sink" "at most 3.0 ns" \
    [format "%.3f ns" [lindex $latest 0]] [expr {$capped == 0}]]
if {$capped} {
    lappend failures [format "core_clk insertion with the late derate over 3.0 ns: %d of %d sinks, latest %s at\
 %.3f ns" $capped [llength $core_sinks] [get_full_name [lindex $latest 1]] [lindex $latest 0]]
}

# port registers
# the window holds on both edges of the derate: the floor with the early derate, the cap with the late one
set port_early {}
set port_late {}
dict for {pin reason} $reasons {
    if {$reason eq "port" && [dict exists $early $pin] && [dict exists $derated $pin]} {
        lappend port_early [lindex [dict get $early $pin] 1]
        lappend port_late [lindex [dict get $derated $pin] 1]
    }
}
if {![llength $port_early]} {
    lappend failures "no field-store port register has a propagated clock"
    set port_early 0.0
    set port_late 0.0
}
set port_low [llength [lsearch -all -exact -inline [lmap time $port_early {expr {$time < 2.5}}] 1]]
set port_high [llength [lsearch -all -exact -inline [lmap time $port_late {expr {$time > 3.0}}] 1]]
set earliest [tcl::mathfunc::min {*}$port_early]
set latest_port [tcl::mathfunc::max {*}$port_late]
lappend spec [list "field-store port registers, early and late derate" "2.5 to 3.0 ns" \
    [format "%.3f to %.3f ns" $earliest $latest_port] [expr {$port_low == 0 && $port_high == 0}]]
if {$port_low} {
    lappend failures [format "field-store port registers under 2.5 ns with the early derate: %d of %d, earliest %.3f ns" \
        $port_low [llength $port_early] $earliest]
}
if {$port_high} {
    lappend failures [format "field-store port registers over 3.0 ns with the late derate: %d of %d, latest %.3f ns" \
        $port_high [llength $port_late] $latest_port]
}

dict for {clock times} $domains {
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    lappend spec [list "skew among unscheduled sinks, $clock" "at most 0.6 ns" [format "%.3f ns" $skew] \
        [expr {$skew <= 0.6}]]
    if {$skew > 0.6} {
        lappend failures [format "%s skew %.3f ns among unscheduled sinks, over 0.6" $clock $skew]
    }
}

set largest 0.0
set offset_misses 0
set scheduled 0
dict for {pin reason} $reasons {
    if {$reason in {macro late} && [dict exists $nominal $pin]} {
        incr scheduled
        set offset [expr {[lindex [dict get $nominal $pin] 1] - $core_mean}]
        if {abs($offset) > abs($largest)} {
            set largest $offset
        }
        if {abs($offset) > 0.8} {
            incr offset_misses
        }
    }
}
lappend spec [list "scheduled offset, macros and macro-driving flops" "at most 0.8 ns" \
    [format "%+.3f ns" $largest] [expr {$offset_misses == 0}]]
if {$offset_misses} {
    lappend failures [format "scheduled offset over 0.8 ns from the core_clk mean: %d of %d sinks, largest %+.3f ns" \
        $offset_misses $scheduled $largest]
}

# sinks against their windows
set group_rows {}
set outside {}
foreach group [lsort [dict keys $groups]] {
    lassign [sink_window $group] text low high
    set times {}
    set late_times {}
    set misses 0
    foreach pin [dict get $groups $group] {
        set time [lindex [dict get $nominal $pin] 1]
        lappend times $time
        if {[dict exists $derated $pin]} {
            lappend late_times [lindex [dict get $derated $pin] 1]
        }
        if {$time < $low || $time > $high} {
            incr misses
            set deviation [expr {$time < $low ? $time - $low : $time - $high}]
            lappend outside [list $group [get_full_name $pin] $pin $time $deviation]
        }
    }
    lappend group_rows [format "%-52s %-34s %6d %7.3f %7.3f %7.3f %8.3f %8d" $group $text [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times] [tcl::mathfunc::max 0.0 {*}$late_times] $misses]
}
set balance [expr {[dict get $means cfg_clk] + 0.30 - $core_mean}]

# report
proc slack_text {slack} {
    if {$slack eq ""} {
        return -
    }
    return [format %.3f $slack]
}

set report [open $::env(REPORT) w]
puts $report "skew schedule, functional mode, parasitics: $parasitics and $fast_parasitics"
puts $report "latencies at the slow corner from each clock pin, without derate unless derated with the 5% late derate"
puts $report "(the port registers' floor with the 5% early derate);"
puts $report "offsets from the mean of the domain's unscheduled sinks; slacks are the worst setup and hold through the"
puts $report "sink over the slow and fast corners, with the derates and cfg_clk's source latency as signed off"
puts $report ""
puts $report "specification"
puts $report ""
set summary {}
foreach row $spec {
    lassign $row item limit measured met
    lappend summary [format "%-52s %-16s %-22s %s" $item $limit $measured [expr {$met ? "met" : "MISSED"}]]
}
puts $report [join $summary \n]
puts $report ""
puts $report "classes against the windows of the physical design"
puts $report ""
set heading [format "%-52s %-34s %6s %7s %7s %7s %8s %8s" class window sinks min mean max derated outside]
puts $report $heading
puts $report [join $group_rows \n]
set balance_line [format "cfg_clk mean %.3f ns from its pin, %.3f ns with the divider's 0.30 ns, against the core_clk\
 mean %.3f ns: %+.3f ns (window 0.15), %s" [dict get $means cfg_clk] [expr {[dict get $means cfg_clk] + 0.30}] \
    $core_mean $balance [expr {abs($balance) <= 0.15 ? "inside" : "outside"}]]
puts $report $balance_line
puts $report ""
puts $report "sinks outside their windows"
puts $report ""
puts $report [format "%-70s %-44s %8s %8s %9s %8s %8s" sink class latency derated deviation setup hold]
foreach row [lsort -index 0 [lsort -index 1 $outside]] {
    lassign $row group name pin time deviation
    lassign [dict get $slacks $pin] setup hold
    puts $report [format "%-70s %-44s %8.3f %8.3f %+9.3f %8s %8s" $name $group $time \
        [lindex [dict get $derated $pin] 1] $deviation [slack_text $setup] [slack_text $hold]]
}
puts $report ""
puts $report "scheduled sinks"
puts $report ""
puts $report [format "%-70s %-9s %-6s %-34s %8s %8s %7s  %s" sink clock reason target latency derated offset window]
foreach row [lsort -index 0 [lmap {pin reason} $reasons {list "$reason [get_full_name $pin]" $pin $reason}]] {
    lassign $row key pin reason
    if {![dict exists $nominal $pin]} {
        continue
    }
    lassign [dict get $nominal $pin] clock time
    set group [sink_group $pin $reason $clock]
    lassign [sink_window $group] text low high
    puts $report [format "%-70s %-9s %-6s %-34s %8.3f %8.3f %+7.3f  %s" [get_full_name $pin] $clock $reason $text \
        $time [lindex [dict get $derated $pin] 1] [expr {$time - [dict get $means $clock]}] \
        [expr {$time >= $low && $time <= $high ? "inside" : "outside"}]]
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report

puts [join $summary \n]
puts $heading
puts [join $group_rows \n]
puts $balance_line
puts "[llength $outside] sinks outside their windows, listed in $::env(REPORT)"
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "skew schedule: [llength $failures] failures, see $::env(REPORT)"
}
puts "skew schedule met the specification, see $::env(REPORT)"
