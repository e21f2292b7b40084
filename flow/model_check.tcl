set corner $::env(CORNER)
set out $::env(CHECK_DIR)
read_liberty $::env(MODEL)
read_verilog $out/adonara_sc_top.v
link_design adonara_sc_top
source $out/block_$corner.tcl

# constraints at the model's pins
# the block's own constraints without derates. a port delay that counts from a reference register counts from
# the clock pin here, moved by that register's arrival, which already holds cfg_clk's source latency. an input
# delay takes the late arrival for -max and the early one for -min, and an output delay, whose reference is the
# capturing clock, the early one for -max and the late one for -min
set channel [open $out/block_$corner.sdc]
set lines {}
foreach line [split [read $channel] \n] {
    if {[string match "current_design *" $line]} {
        continue
    }
    if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> \
            command delay options reference ports]} {
        lassign [dict get $reference_arrivals $reference] early late
        if {[regexp {(^| )-min( |$)} $options]} {
            set side min
        } elseif {[regexp {(^| )-max( |$)} $options]} {
            set side max
        } else {
            error "port delay without -min or -max: $line"
        }
        if {$command eq "set_input_delay"} {
            set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
        } else {
            set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
        }
        set line "$command $delay $options -source_latency_included $ports"
    }
    lappend lines $line
}
close $channel
set channel [open $out/model_$corner.sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $out/model_$corner.sdc

# model against block, port by port
# both without derates and port drivers, so they must agree within rounding. a port that the block leaves untimed
# must have no arc in the model
set tolerance 0.005
set failures {}
set groups {}
dict for {port slacks} $nominal {
    set direction [get_property [get_ports $port] direction]
    set group "[lindex [split $port _] 0]_ ${direction}s"
    set model [list [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]]
    foreach check {setup hold} block_slack $slacks model_slack $model derated_slack [dict get $derated $port] {
        if {![string is double -strict $derated_slack] || $derated_slack eq "INF"} {
            if {$model_slack ne "INF"} {
                lappend failures "$port $check: model $model_slack ns, untimed in the block"
            }
            continue
        }
        if {![string is double -strict $model_slack] || $model_slack eq "INF"} {
            lappend failures "$port $check: model $model_slack, block $block_slack ns"
            continue
        }
        set difference [expr {$model_slack - $block_slack}]
        dict lappend groups "$group $check" [list $port $derated_slack $block_slack $model_slack $difference]
        if {abs($difference) > $tolerance} {
            lappend failures [format "%s %s: model %.3f ns, block %.3f ns, %+.3f" $port $check $model_slack \
                $block_slack $difference]
        }
    }
}

puts [format "model against block at the %s corner: worst slack of each group, widest difference, in ns" $corner]
puts [format "%-22s %7s %11s %11s %11s %13s  %s" ports check derated "no derate" model "model-block" "at"]
foreach key [lsort [dict keys $groups]] {
    set rows [dict get $groups $key]
    set worst_derated [lindex [lsort -real -index 1 $rows] 0]
    set worst_block [lindex [lsort -real -index 2 $rows] 0]
    set worst_model [lindex [lsort -real -index 3 $rows] 0]
    set widest [lindex [lsort -real -decreasing [lmap row $rows {expr {abs([lindex $row 4])}}]] 0]
    set widest_row [lindex $rows [lsearch -exact [lmap row $rows {expr {abs([lindex $row 4])}}] $widest]]
    puts [format "%-22s %7s %11.3f %11.3f %11.3f %+13.3f  %s" [lrange $key 0 1] [lindex $key 2] \
        [lindex $worst_derated 1] [lindex $worst_block 2] [lindex $worst_model 3] [lindex $widest_row 4] \
        [lindex $widest_row 0]]
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "model check: [llength $failures] ports disagree"
}
puts "model check: the $corner model agrees with the block at every field-store and register port"
