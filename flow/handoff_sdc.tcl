source flow/settings.tcl
source flow/corners.tcl

# every corner of the views, so that each port budget gets one reference register for all of them
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    read_corner_liberty $corner -corner $corner
}
read_db $::env(FINAL_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/schedule.tcl

# reference registers
# at_mean_arrival picks, for each clock, the register whose arrival lies nearest the mean at every corner loaded.
# the trees are the same in both modes, so the functional mode's choice serves the shift mode too
set references {}
set reference_rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set words [at_mean_arrival $clock]
    set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    dict set references $clock [get_full_name $pin]
    set row [format "#   %-9s" $clock]
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        append row [format " %s %.3f %.3f" $corner $mean [mean_rising_arrival $pin $corner]]
    }
    lappend reference_rows "$row  [get_full_name $pin]"
}

set resolved [list \
    "# propagated clocks" \
    "set_propagated_clock \[all_clocks\]" \
    "" \
    "# mean clock arrivals" \
    "# the port budgets count from the mean clock arrival at the registers of their clock. on the final database" \
    "# each clock's mean is represented by the register whose arrival lies nearest it at every corner. each row" \
    "# gives the mean and that register's arrival in the functional mode, in ns, with the 5% derates" \
    {*}$reference_rows \
    "set mean_arrival_registers \{" \
    {*}[lmap {clock name} $references {format "    %-10s \{%s\}" $clock $name}] \
    "\}" \
    "" \
    "proc at_mean_arrival \{clock\} \{" \
    "    return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$::mean_arrival_registers \$clock\]\]\]" \
    "\}"]

# hand-off constraints
# the committed constraints with the common file in line and sign-off's arrival helper replaced by the registers
# above, so that they stand alone
proc file_lines {path} {
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
    set lines [list "# written by flow/handoff_sdc.tcl from $sdc on the final database" ""]
    foreach line [file_lines $sdc] {
        if {[regexp {^source (constraints/\S+\.sdc)$} $line -> common]} {
            foreach common_line [file_lines $common] {
                if {$common_line eq "source /opt/signoff/sdc.tcl"} {
                    lappend lines {*}$resolved
                } else {
                    lappend lines $common_line
                }
            }
        } else {
            lappend lines $line
        }
    }
    if {[lsearch -regexp $lines {^\s*source\s}] >= 0 || [lsearch -regexp $lines {/opt/signoff}] >= 0} {
        error "hand-off constraints of $mode still source a file"
    }
    set channel [open $::env(STAGE_DIR)/adonara_sc_$mode.sdc w]
    puts $channel [join $lines \n]
    close $channel
}
puts "reference registers:"
puts [join $reference_rows \n]

# port clock latencies
# from each clock pin, without derates and with the constraints' drivers on the clock pins. the divider ahead of
# the cfg_clk pin is the chip's, so its source latency comes off
unset_timing_derate
unset_clock_latency -source [get_clocks cfg_clk]

proc interface_registers {pattern} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set pins {}
    if {[llength $inputs]} {
        lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
        lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    return [flop_clock_pins $pins]
}

proc latencies {pins corner} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin $pins {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ (\\S+) \\^ \\(clock prop" [$path tag] -> clock]} {
                dict set found $pin [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
            }
        }
        $paths finish
    }
    return [dict values $found]
}

set macros [macro_clock_pins]
set groups {}
foreach {clock pattern} {core_clk fs_* cfg_clk csr_* vin0_clk vin0_data* vin1_clk vin1_data* vout_clk vout*_data*} {
    lappend groups $clock "all flops" [flop_clock_pins [all_registers -clock $clock -clock_pins]]
    if {$clock eq "core_clk"} {
        lappend groups $clock "macros" $macros
    }
    lappend groups $clock "$pattern port registers" [interface_registers $pattern]
}
foreach corner $corners {
    set table [open $::env(STAGE_DIR)/clock_latency_$corner.txt w]
    puts $table [format "%-10s %-8s %-24s %7s %8s %8s %8s" clock corner registers count min_ns mean_ns max_ns]
    foreach {clock kind pins} $groups {
        set values [latencies $pins $corner]
        if {![llength $values]} {
            error "clock latency: $clock reaches none of its $kind"
        }
        puts $table [format "%-10s %-8s %-24s %7d %8.3f %8.3f %8.3f" $clock $corner $kind [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
    }
    close $table
}
