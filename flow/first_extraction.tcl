# first extraction after detailed routing: which endpoints and nets the repairs before routing left, by class
# reads the detailed route's database with the clock-trim stage's extraction of it (build/adonara_sc/eco_clock/routed_*.spef),
# in the functional mode, and writes to REPORT: every setup miss at the slow corner and every hold miss at the fast
# corner with its start point, then every net with a slew, capacitance or fanout miss at the slow corner with its
# driver, its loads, how many of those are antenna diodes, and its half-perimeter. a study, not a check: it passes
# or fails nothing
source flow/settings.tcl
read_db $::env(DETAIL_ROUTE_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl
open_routed_design $::env(SPEF_PREFIX)

set out [open $::env(REPORT) w]
foreach {kind corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0 -corner $corner]
    puts $out "[expr {$kind eq "max" ? "setup" : "hold"}] misses at the $corner corner: [llength $paths] endpoints"
    foreach path $paths {
        puts $out [format "  %7.3f  %-50s from %s" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
}

report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT).violators
set violators [open $::env(REPORT).violators]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set seen {}
set rows {}
while {[gets $violators line] >= 0} {
    if {![string match *VIOLATED* $line]} {
        continue
    }
    # a violator is a cell pin or a port; a line that names neither stops the study rather than drop a net
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "first extraction: no pin or port for the violator line '$line'"
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
        continue
    }
    dict set seen $net_name 1
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set diodes 0
    foreach load $loads {
        if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
            incr diodes
        }
    }
    set box [[sta::sta_to_db_net $net] getTermBBox]
    lappend rows [format "  %-45s %-22s loads %3d  diodes %2d  hpwl %7.1f um" $net_name \
        [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}] \
        [llength $loads] $diodes [expr {double([$box dx] + [$box dy]) / $dbu}]]
}
close $violators
puts $out "nets with a slew, capacitance or fanout miss at the slow corner: [llength $rows]"
puts $out [join $rows \n]
close $out
