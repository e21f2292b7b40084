source flow/settings.tcl
source flow/corners.tcl

set corner $::env(CORNER)
set out $::env(CHECK_DIR)
read_corner_liberty $corner
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# constraints as sign-off reads them, at this corner alone, but without the port drivers, as the models are
# written. the model's arcs are scalar and see no slew at its pins, and the chip times its own drivers
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# {port {setup hold}} at the field-store and register ports
proc port_slacks {} {
    set found {}
    foreach port [get_ports {fs_* csr_*}] {
        dict set found [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $found
}
set derated [port_slacks]

# reference registers
# the hand-off constraints name one register for every corner, and sign-off picks its own at each corner
set channel [open $::env(HANDOFF_SDC)]
set handoff [read $channel]
close $channel
if {![regexp {\nset mean_arrival_registers \{\n(.*?)\n\}} $handoff -> handoff_registers]} {
    error "$::env(HANDOFF_SDC) names no reference registers"
}
set failures {}
foreach clock {core_clk cfg_clk} {
    set words [at_mean_arrival $clock]
    set own [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    set other [get_pins [dict get $handoff_registers $clock]]
    set difference [expr {[mean_rising_arrival $other ""] - [mean_rising_arrival $own ""]}]
    puts [format "%s reference at %s: hand-off %s, sign-off %s, %+.3f ns" $clock $corner [get_full_name $other] \
        [get_full_name $own] $difference]
    if {abs($difference) > 0.010} {
        lappend failures [format "the hand-off reference register of %s is %+.3f ns from sign-off's at %s" $clock \
            $difference $corner]
    }
}

# without derates, as the models are written
unset_timing_derate
set nominal [port_slacks]

# constraints for the model's pins
# the same constraints without derates, with each reference register's early and late arrival
write_sdc -no_timestamp $out/block_$corner.sdc
set channel [open $out/block_$corner.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel]]]
close $channel
set arrivals {}
foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            lappend times [sta::time_sta_ui [[$paths next] arrival]]
        }
        $paths finish
    }
    dict set arrivals $name [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set channel [open $out/block_$corner.tcl w]
puts $channel [list set derated $derated]
puts $channel [list set nominal $nominal]
puts $channel [list set reference_arrivals $arrivals]
close $channel

# wrapper for the model
set buses {}
set block [ord::get_db_block]
set directions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set base $name
    set index ""
    regexp {^(\w+)\[(\d+)\]$} $name -> base index
    dict lappend buses $base $index
    dict set directions $base [string tolower [$bterm getIoType]]
}
set ports {}
set connections {}
dict for {base indices} $buses {
    set range ""
    if {[lindex $indices 0] ne ""} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend ports "    [dict get $directions $base] $range$base"
    lappend connections "        .$base\($base\)"
}
set channel [open $out/adonara_sc_top.v w]
puts $channel "module adonara_sc_top ("
puts $channel "[join $ports ,\n]"
puts $channel ");"
puts $channel "    adonara_sc u_block ("
puts $channel "[join $connections ,\n]"
puts $channel "    );"
puts $channel "endmodule"
close $channel

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "block timing: [llength $failures] failures"
}
