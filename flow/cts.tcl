source flow/settings.tcl

read_db $::env(REPAIR_DB)
source flow/views.tcl
source flow/timing.tcl
source flow/schedule.tcl

# clock wires
# the tree is built for clock nets on Metal4 and Metal5 alone, as the later stages route them
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_buffers_before [llength [get_cells -quiet hold*]]

proc port_location {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# macro clock pins
# the tree builder ignores latencies on pins and would clock the macros with the flops, so their clock pins
# leave the net for the build and get a branch of their own from the core_clk pin afterwards
set macro_pins [macro_clock_pins]
set macro_iterms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        $iterm disconnect
        lappend macro_iterms $iterm
    }
}

# channel sinks
# no vertical layer is free over a macro, so a branch that the builder draws up a tower, from channel to channel,
# is routed round through the centre band: on flow 8f8c38e the latest core_clk branch climbed the east tower so,
# and its wires extracted at three to six times the tree's estimate (sinks up to 3.53 ns with the late derate).
# so the builder sees each core_clk sink that lies in a channel between two macros of a tower at the channel's
# mouth on the centre band, in a strip 50 um wide where the sinks keep their order along the channel and their
# height, and every branch to them is drawn in the centre band. the sinks go back to their places once the trees
# are built, and the wires to their leaf buffers run along the channel, where the horizontal layers are free.
# trials on the repaired placement of that flow: with the sinks at one point, the builder left 642 of them
# unclocked; fed from buffers at the mouths, each fed sink had two or three levels more, and the builder's
# latency balancing delayed every other sink to match (core_clk mean 3.88 ns as built, against 2.80); with the
# strip, the latest core_clk sink read 2.73 ns at the global route's estimate, against 3.01 ns before
proc channel_of {channels x y} {
    foreach channel $channels {
        lassign $channel name x_low x_high y_low y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
            return $channel
        }
    }
    return {}
}

# the name of the channel that holds a pin, or nothing
proc pin_channel {channels iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] ok x y
    return [lindex [channel_of $channels [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] 0]
}

# where the builder sees a pin, in database units: a pin in a channel at its depth in the channel's strip
proc seen_location {channels iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] ok x y
    set channel [channel_of $channels [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$channel eq {}} {
        return [list $x $y]
    }
    lassign $channel name x_low x_high y_low y_high mouth_x
    set x [expr {$x / double($dbu)}]
    if {$mouth_x < $x_low} {
        set seen_x [expr {$mouth_x - $::channel_strip * ($x - $x_low) / ($x_high - $x_low)}]
    } else {
        set seen_x [expr {$mouth_x + $::channel_strip * ($x_high - $x) / ($x_high - $x_low)}]
    }
    return [list [expr {round($seen_x * $dbu)}] $y]
}
set channel_strip 50.0
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
set towers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set side [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $core_middle ? "west" : "east"}]
        dict lappend towers $side [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set channels {}
dict for {side boxes} $towers {
    set boxes [lsort -real -index 1 $boxes]
    set x_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set x_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set mouth_x [expr {$side eq "west" ? $x_high + $macro_halo + 10.0 : $x_low - $macro_halo - 10.0}]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set y_low [lindex $boxes [expr {$i - 1}] 3]
        set y_high [lindex $boxes $i 1]
        lappend channels [list "$side [format %.0f $y_low]" $x_low $x_high $y_low $y_high $mouth_x \
            [expr {($y_low + $y_high) / 2}]]
    }
}

# clock gates
# the tree builder roots a gated tree at the centre of its flops and leaves the gate where placement put it. one
# gate stood 287 um from its root buffer, and the buffer that the wire then needed cost the whole gated tree
# 0.16 ns after routing. so each gate whose enable has 1.5 ns of setup slack moves to the centre of its sinks
# before the trees are built, and its clock input is built to it there. a sink in a channel counts where the
# builder sees it (above), so that a gate of sinks in the centre band and in channels moves to the centre band;
# a gate whose sinks all lie in one channel moves to their centre there
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set places [lsort -unique [lmap iterm $loads {pin_channel $channels $iterm}]]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm $loads {
        if {[llength $places] == 1 && [lindex $places 0] ne {}} {
            lassign [lrange [$iterm getAvgXY] 1 2] x y
        } else {
            lassign [seen_location $channels $iterm] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {$sinks == 0} {
        continue
    }
    set centre_x [expr {round($sum_x / $sinks)}]
    set centre_y [expr {round($sum_y / $sinks)}]
    lassign [$inst getLocation] gate_x gate_y
    if {abs($centre_x - $gate_x) + abs($centre_y - $gate_y) < 50 * $dbu} {
        continue
    }
    set slack [get_property [get_pins [$inst getName]/GATE] slack_max]
    if {![string is double -strict $slack] || $slack < 1.5} {
        continue
    }
    $inst setLocation $centre_x $centre_y
    incr moved_gates
}
puts "clock gates: $moved_gates moved to the centre of their sinks"
detailed_placement
estimate_parasitics -placement

# the channel sinks and the place where the builder sees them
set clock_nets [list [[$block findBTerm core_clk] getNet]]
set channel_sinks {}
for {set i 0} {$i < [llength $clock_nets]} {incr i} {
    set found {}
    set loads 0
    foreach iterm [[lindex $clock_nets $i] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            lappend clock_nets [[$inst findITerm GCLK] getNet]
        }
        lassign [$iterm getAvgXY] ok x y
        set channel [channel_of $channels [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {$channel ne {}} {
            lappend found [list $inst [$inst getLocation] $channel $iterm]
        }
    }
    # a gated net that lies in one channel keeps its tree there
    if {$i > 0 && [llength $found] == $loads && [llength [lsort -unique [lmap entry $found {lindex $entry 2 0}]]] == 1} {
        continue
    }
    lappend channel_sinks {*}$found
}
foreach entry $channel_sinks {
    lassign $entry inst location channel iterm
    set seen_x [lindex [seen_location $channels $iterm] 0]
    $inst setLocation [expr {[lindex $location 0] + $seen_x - [lindex [$iterm getAvgXY] 1]}] [lindex $location 1]
}
puts "channel sinks: [llength $channel_sinks] core_clk sinks of [llength $clock_nets] clock nets seen at the mouths of\
    [llength [lsort -unique [lmap entry $channel_sinks {lindex $entry 2 0}]]] channels"

# trees
# at 400 um between buffers on Metal4 and Metal5 the tree reached a 2.74 ns mean before the port buffer, against
# 3.24 ns at 200 um, and a leaf buffer drives 8 sinks at most, as IHP's fanout limit requires
set tree_options {-sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 400
    -buf_list {sg13g2_buf_8} -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none
    -dont_use_dummy_load}
clock_tree_synthesis {*}$tree_options
foreach entry $channel_sinks {
    lassign $entry inst location
    $inst setLocation {*}$location
}

# channel leaves
# a leaf buffer that the builder put at the mouth for sinks of one channel moves to the middle of its sinks, so
# that its driver's wire, not its own eight, runs along the channel
set moved_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set places [lsort -unique [lmap iterm $sinks {pin_channel $channels $iterm}]]
    if {[llength $places] != 1 || [lindex $places 0] eq {}} {
        continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]] / double([llength $sinks]))}]
    $inst setLocation $x $y
    incr moved_leaves
}
puts "channel leaves: $moved_leaves leaf buffers moved to the middle of their sinks in a channel"
detailed_placement

# branch buffers
# the builder puts the root buffer on every branch of its H-trees, not only at the root, and -tree_buf
# sg13g2_buf_8 left that unchanged. a branch buffer whose net spans less than 300 um becomes sg13g2_buf_8,
# which on the repaired placement turned 2,616 of 2,839 sg13g2_buf_16 and left the core_clk sinks slightly earlier
set small_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set downsized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
        continue
    }
    set box [[[$inst findITerm X] getNet] getTermBBox]
    if {[$box dx] + [$box dy] < 300 * $dbu} {
        $inst swapMaster $small_buffer
        incr downsized
    }
}
puts "branch buffers: $downsized sg13g2_buf_16 made sg13g2_buf_8"

# timing of the trees, without the ideal schedule and without derates
unset_clock_latency [get_clocks {core_clk cfg_clk}]
unset_clock_latency $macro_pins
unset_clock_latency [late_driver_clock_pins]
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# fanout
# where a small gated tree spans less than the distance between buffers, its root drives up to 32 leaf buffers,
# so loads past IHP's fanout limit of 8 are split by position into groups of 8, each behind a buffer of its own
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] <= 8 || ![sta::is_clock $output]} {
        continue
    }
    set placed [lsort -real -index 1 [lmap pin $loads {
        list $pin [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1] [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2]
    }]]
    for {set first 0} {$first < [llength $placed]} {incr first 8} {
        set group [lrange $placed $first [expr {$first + 7}]]
        set x [expr {double([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]]) / [llength $group] / $dbu}]
        set y [expr {double([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]]) / [llength $group] / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $output]] \
            -load_pins [lmap entry $group {lindex $entry 0}] -location [list $x $y] -buffer_name clock_split -net_name clock_split_net
    }
}

detailed_placement
estimate_parasitics -placement

# mean and greatest latency of pins
proc latency_range {pins} {
    set times [lmap entry [dict values [sink_latencies $pins]] {lindex $entry 1}]
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc pin_set {pins} {
    return [dict create {*}[concat {*}[lmap pin $pins {list $pin 1}]]]
}

proc report_latencies {title} {
    set macros [pin_set [macro_clock_pins]]
    set late [pin_set [late_driver_clock_pins]]
    set ports [pin_set [port_register_clock_pins]]
    set classes {}
    dict for {pin entry} [sink_latencies [clock_sinks]] {
        lassign $entry clock time
        if {[dict exists $macros $pin]} {
            dict lappend classes "$clock macro" $time
        } elseif {[dict exists $late $pin]} {
            dict lappend classes "$clock late" $time
        } else {
            dict lappend classes "$clock unscheduled" $time
        }
        if {[dict exists $ports $pin]} {
            dict lappend classes "$clock port" $time
        }
    }
    puts "latency $title (slow corner, no derate, ns)"
    puts [format "%-10s %-12s %6s %7s %7s %7s" clock sinks count min mean max]
    foreach key [lsort [dict keys $classes]] {
        set times [dict get $classes $key]
        puts [format "%-10s %-12s %6d %7.3f %7.3f %7.3f" {*}$key [llength $times] [tcl::mathfunc::min {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
}

report_latencies "as built"

# port buffers
# each clock port is driven as by sg13g2_buf_2, which took 0.4 to 0.7 ns to drive the wire to the tree's roots,
# so a strong buffer at the pin takes over the wire
foreach port {core_clk cfg_clk vin0_clk vin1_clk vout_clk} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -location [port_location $port] \
        -buffer_name ${port}_port_buffer -net_name ${port}_port
}
set core_net [[$block findBTerm core_clk] getNet]

# macro branch
# no vertical layer is free over a macro, and a branch drawn straight up a tower was routed round through the
# centre band, far longer than the placement estimate. so a buffer at the core_clk pin feeds, through a repeater
# and a hub, a driver per tower in the centre band, which feeds a buffer at the mouth of each macro's channel
foreach iterm $macro_iterms {
    $iterm connect $core_net
}
estimate_parasitics -placement
insert_buffer -buffer_cell sg13g2_buf_16 -net [$core_net getName] -load_pins $macro_pins \
    -location [port_location core_clk] -buffer_name macro_clock_root -net_name macro_clock
set branch_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells macro_clock_root*] -filter "name == X"]]]
set core_box [$block getCoreArea]
set middle_x [expr {([$core_box xMin] + [$core_box xMax]) / 2.0 / $dbu}]

set mouths {}
foreach pin $macro_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $middle_x} {
        set x [expr {[$box xMax] / double($dbu) + $macro_halo + 10.0}]
    } else {
        set x [expr {[$box xMin] / double($dbu) - $macro_halo - 10.0}]
    }
    set y [expr {[$box yMin] / double($dbu) - $macro_channel / 2}]
    set mouth [insert_buffer -buffer_cell sg13g2_buf_16 -net $branch_net -load_pins $pin -location [list $x $y] \
        -buffer_name macro_clock_mouth -net_name macro_clock_mouth_net]
    dict lappend mouths $x [list [get_pins -of_objects $mouth -filter "direction == input"] $y]
}

set tower_inputs {}
set tower_heights {}
dict for {x entries} $mouths {
    set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set driver [insert_buffer -buffer_cell sg13g2_buf_16 -net $branch_net -load_pins [lmap entry $entries {lindex $entry 0}] \
        -location [list $x $y] -buffer_name macro_clock_tower -net_name macro_clock_tower_net]
    lappend tower_inputs [get_pins -of_objects $driver -filter "direction == input"]
    lappend tower_heights $y
}

lassign [port_location core_clk] pin_x pin_y
set hub_y [expr {[tcl::mathop::+ {*}$tower_heights] / [llength $tower_heights]}]
set hub [insert_buffer -buffer_cell sg13g2_buf_16 -net $branch_net -load_pins $tower_inputs -location [list $pin_x $hub_y] \
    -buffer_name macro_clock_hub -net_name macro_clock_hub_net]
insert_buffer -buffer_cell sg13g2_buf_16 -net $branch_net -load_pins [get_pins -of_objects $hub -filter "direction == input"] \
    -location [list $pin_x [expr {($pin_y + $hub_y) / 2}]] -buffer_name macro_clock_repeater -net_name macro_clock_repeater_net

# long clock wires
# at 400 um the repeaters also went into 183 nets of the built trees, whose sinks then spread from 2.28 to 3.42 ns
repair_clock_nets -max_wire_length 1000
estimate_parasitics -placement

# early leaves
# the builder drives every leaf with sg13g2_buf_8, mostly four to six flops. a leaf buffer that drives only flops
# within 150 um, none of them later than the core mean, becomes sg13g2_buf_4, which delays them by about 0.04 ns
# towards the mean and saves 9 um2
set leaf_limit 150
set core_times {}
set early_latency {}
dict for {pin entry} [sink_latencies [clock_sinks]] {
    dict set early_latency [[[sta::sta_to_db_pin $pin] getInst] getName] [lindex $entry 1]
    if {[lindex $entry 0] eq "core_clk"} {
        lappend core_times [lindex $entry 1]
    }
}
set early_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set downsized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $leaf_limit * $dbu} {
        continue
    }
    set early 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set name [[$iterm getInst] getName]
        if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] || ![dict exists $early_latency $name]
            || [dict get $early_latency $name] > $early_mean} {
            set early 0
            break
        }
    }
    if {$early && $loads > 0 && $loads <= 8} {
        $inst swapMaster $leaf_buffer
        incr downsized
    }
}
puts [format "early leaves: %d sg13g2_buf_8 made sg13g2_buf_4 (core mean %.3f ns)" $downsized $early_mean]
estimate_parasitics -placement

# root delays
# buffers go in at the head of a trunk, next to its pin, while the mean of the sinks is short of the target and
# the latest of the bounded sinks stays within the limit
proc delay_root {net loads sinks target bounded limit location} {
    set mean [lindex [latency_range $sinks] 0]
    set high [lindex [latency_range $bounded] 1]
    set step 0.10
    set count [expr {min(4, int(min($target - $mean + 0.05, $limit - $high) / $step))}]
    while {$count > 0} {
        for {set i 0} {$i < $count} {incr i} {
            set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location $location \
                -buffer_name clock_delay -net_name clock_delay_net]
            set loads [get_pins -of_objects $buffer -filter "direction == input"]
        }
        estimate_parasitics -placement
        set next_mean [lindex [latency_range $sinks] 0]
        set high [lindex [latency_range $bounded] 1]
        set step [expr {($next_mean - $mean) / $count}]
        if {$step < 0.02} {
            error "a trunk buffer at $net added [format %.3f $step] ns"
        }
        puts [format "trunk at %s: %d buffers of %.3f ns, mean %.3f ns, latest %.3f ns" $net $count $step $next_mean $high]
        set mean $next_mean
        set count [expr {min(4, int(min($target - $mean + 0.05, $limit - $high) / $step))}]
    }
}

set macros [macro_clock_pins]
set late [late_driver_clock_pins]
set scheduled [pin_set [concat $macros $late]]
set core_sinks {}
set cfg_sinks {}
dict for {pin entry} [sink_latencies [clock_sinks]] {
    if {[lindex $entry 0] eq "core_clk" && ![dict exists $scheduled $pin]} {
        lappend core_sinks $pin
    } elseif {[lindex $entry 0] eq "cfg_clk"} {
        lappend cfg_sinks $pin
    }
}
delay_root [$core_net getName] [get_pins -of_objects [get_cells core_clk_port_buffer*] -filter "direction == input"] \
    $core_sinks 2.60 $core_sinks 2.80 [port_location core_clk]
set core_mean [lindex [latency_range $core_sinks] 0]

set macro_target [expr {$core_mean - 0.70}]
set macro_net [get_nets -of_objects [get_pins -of_objects [get_cells macro_clock_root*] -filter "name == X"]]
delay_root [get_full_name $macro_net] [get_pins -of_objects $macro_net -filter "direction == input"] \
    $macros $macro_target $macros [expr {$core_mean - 0.62}] [port_location core_clk]

# cfg_clk reaches its pin 0.30 ns after core_clk by the upstream divider, so its tree aims 0.30 ns below the core
# mean (bounded 0.10 ns below it). the latencies measured here carry cfg_clk's late source latency of 0.45 ns,
# (set_clock_latency -source -late in the functional constraints), which the targets add; without it the tree sat
# 0.42 ns before the core mean on flow cc2abee
set cfg_source 0.45
set cfg_net [[$block findBTerm cfg_clk] getNet]
delay_root [$cfg_net getName] [get_pins -of_objects [get_nets [$cfg_net getName]] -filter "direction == input"] \
    $cfg_sinks [expr {$core_mean - 0.30 + $cfg_source}] $cfg_sinks [expr {$core_mean - 0.10 + $cfg_source}] \
    [port_location cfg_clk]

# late leaves
# a few leaf buffers of the built tree sit at the end of a long wire and clock their sinks up to 0.3 ns after
# the rest, so a sink past 2.80 ns moves onto the net that feeds its leaf buffer, when that net has room
set moved 0
dict for {pin entry} [sink_latencies [concat $core_sinks $late]] {
    if {[lindex $entry 1] <= 2.80} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf NULL
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set leaf [$other getInst]
        }
    }
    if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        continue
    }
    set feed [[$leaf findITerm A] getNet]
    if {[llength [$feed getITerms]] < 9} {
        $iterm disconnect
        $iterm connect $feed
        incr moved
    }
}
puts "late leaves: $moved sinks moved to the net ahead of their leaf buffer"
estimate_parasitics -placement

# sink delays
# sinks that are early against their targets move behind a buffer on their own leaf net, a round at a time, since
# the tree builder cannot build to a schedule
proc delay_sinks {targets {locations {}}} {
    for {set round 0} {$round < 6} {incr round} {
        set groups {}
        set latencies [sink_latencies [dict keys $targets]]
        dict for {pin entry} $latencies {
            if {[lindex $entry 1] < [dict get $targets $pin] - 0.04} {
                dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
        if {![dict size $groups]} {
            break
        }
        puts "sink delays, round $round: [llength [concat {*}[dict values $groups]]] sinks on [dict size $groups] nets"
        dict for {net pins} $groups {
            set need [expr {[dict get $targets [lindex $pins 0]] - [lindex [dict get $latencies [lindex $pins 0]] 1]}]
            set options {}
            if {[dict exists $locations [lindex $pins 0]]} {
                set options [list -location [dict get $locations [lindex $pins 0]]]
            }
            for {set i 0} {$i < max(1, round($need / 0.12))} {incr i} {
                insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
                    -load_pins $pins -buffer_name clock_delay -net_name clock_delay_net {*}$options
            }
        }
        estimate_parasitics -placement
    }
}

set targets {}
foreach pin $core_sinks {
    dict set targets $pin 2.35
}
foreach pin [port_register_clock_pins] {
    dict set targets $pin 2.72
}
foreach pin $late {
    dict set targets $pin [expr {min($core_mean + 0.12, 2.75)}]
}
# a macro's pads stand beside its clock pin, below the halo, so that the last of them drives only a short wire
set pad_locations {}
foreach pin $macros {
    dict set targets $pin $macro_target
    set iterm [sta::sta_to_db_pin $pin]
    dict set pad_locations $pin [list [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}] \
        [expr {[[[$iterm getInst] getBBox] yMin] / double($dbu) - $macro_halo - 5.0}]]
}
delay_sinks $targets $pad_locations

# padding overshoot
# a pad can add more than the 0.12 ns step that the padding counts on, and at commit ac60b6c it took three of
# the flops that drive the macros past their window of 0 to 0.25 ns after the core mean. such a sink goes back to
# the net ahead of its last pad. where that would leave a flop that drives a macro ahead of the core mean, or the
# net ahead has no room, the pad becomes sg13g2_buf_8 instead, which is faster on the same load
set core_mean [lindex [latency_range $core_sinks] 0]
set late_set [pin_set $late]
set trimmed {}
set upsize {}
dict for {pin entry} [sink_latencies [concat $core_sinks $late]] {
    set limit 2.80
    if {[dict exists $late_set $pin]} {
        set limit [expr {min(2.80, $core_mean + 0.22)}]
    }
    if {[lindex $entry 1] <= $limit} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set padded [$iterm getNet]
    set pad NULL
    foreach other [$padded getITerms] {
        if {[$other isOutputSignal]} {
            set pad [$other getInst]
        }
    }
    if {$pad eq "NULL" || ![string match clock_delay* [$pad getName]] || [[$pad getMaster] getName] ne "sg13g2_buf_4"} {
        continue
    }
    set feed [[$pad findITerm A] getNet]
    if {[llength [$feed getITerms]] < 9} {
        $iterm disconnect
        $iterm connect $feed
        lappend trimmed [list $pin $iterm $padded $pad]
    } else {
        lappend upsize $pad
    }
}
estimate_parasitics -placement

set pads {}
set moved 0
set moved_latencies [sink_latencies [lmap entry $trimmed {lindex $entry 0}]]
foreach entry $trimmed {
    lassign $entry pin iterm padded pad
    if {[dict exists $late_set $pin] && [lindex [dict get $moved_latencies $pin] 1] < $core_mean + 0.02} {
        $iterm disconnect
        $iterm connect $padded
        lappend upsize $pad
    } else {
        lappend pads $pad
        incr moved
    }
}
foreach pad [lsort -unique $pads] {
    set output [[$pad findITerm X] getNet]
    if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
    }
}
set upsize [lsort -unique $upsize]
foreach pad $upsize {
    $pad swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
}
puts "padding overshoot: $moved sinks moved ahead of their last pad, [llength $upsize] pads made sg13g2_buf_8"
estimate_parasitics -placement
estimate_parasitics -placement
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
report_latencies "scheduled"

# timing with the built tree
# the port budgets count from the mean clock arrival once the tree is built, so the constraints are read again
source flow/tree_timing.tcl
estimate_parasitics -placement

# setup, then hold at both corners
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set report_dir $::env(STAGE_DIR)
source flow/report.tcl

# latencies and hold buffers
unset_timing_derate
report_latencies "after repair"

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "hold buffers: %d (%d before the tree), %.0f um2 of %.0f um2 standard-cell area, %.2f%%" \
    [llength [get_cells -quiet hold*]] $hold_buffers_before $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]

write_db $::env(STAGE_DIR)/adonara_sc.odb
