# liberty views of each corner, cells and macros
set cell_views {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

proc read_corner_liberty {corner args} {
    global platform sram line_macro coef_macro cell_views macro_views
    read_liberty {*}$args $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
    foreach macro [list $line_macro $coef_macro] {
        read_liberty {*}$args $sram/lib/${macro}_[dict get $macro_views $corner].lib
    }
}

# the mean of the early and late arrival of a rising clock edge at a register's clock pin, in ns, at one corner
# or, with "", at any
proc mean_rising_arrival {pin corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner]
                    && ($corner eq "" || $path_corner eq $corner)} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no propagated clock reaches [get_full_name $pin]"
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}
