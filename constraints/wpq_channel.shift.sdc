# ============================================================================
# wpq_channel.shift.sdc : scan shift mode constraints of the channel
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The top muxes scan_clk onto core_clk, so in shift the core_clk pin carries
# scan_clk's waveform under its own name, later than the scan_clk pin (see
# below). The partition muxes scan_clk onto mclk and mclk_div2 itself.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 100 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Every clock mux selects scan_clk and every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] wpq_channel.common.sdc]

# ============================================================================
# core_clk pin behind the scan_clk pin
# ============================================================================

# The media trees take scan_clk at the scan_clk pin later than the
# core_clk tree takes it at the core_clk pin, and neither can be delayed
# behind its mux. The top therefore clocks the core_clk pin later than the
# scan_clk pin, by the lag that puts the middle of the core_clk tree's sinks
# on the middle of the media trees' sinks. The lag is taken from the layout
# at the corner being timed (::timing_scene names it where a session holds
# several), and the top aims its scan_clk feed at the same figure.

# clock_arrival pin clock
#   Latest arrival of a clock's rising edge at a pin, in ps.
proc clock_arrival {pin clock} {
    set scene {}
    if {[info exists ::timing_scene]} {
        set scene [list -scene $::timing_scene]
    }
    with_output_to_variable report [list report_arrival {*}$scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r \\S+:(-?\[0-9.\]+)" $report -> late]} {
        error "clock_arrival: no rising $clock arrival at [get_full_name $pin]"
    }
    return $late
}

# core_clk_lag
#   Lag of the core_clk pin behind the scan_clk pin, in ps. The earliest and
#   latest sinks of each clock are timed at the corner being read. The
#   divider register is left out, since it is clocked early on purpose.
proc core_clk_lag {} {
    set middles {}
    foreach clock {core_clk scan_clk} {
        set sinks {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![string match *divider* [get_full_name $pin]]} {
                lappend sinks [list $pin [get_property $pin arrival_max_rise]]
            }
        }
        if {[llength $sinks] == 0} {
            error "core_clk_lag: no sink of $clock"
        }
        set sorted [lsort -real -index 1 $sinks]
        set ends [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]]
        set values [lmap entry $ends {clock_arrival [lindex $entry 0] $clock}]
        dict set middles $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
    return [expr {[dict get $middles scan_clk] - [dict get $middles core_clk]}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_clock_latency -source 0 [get_clocks core_clk]
    set core_clk_lag [core_clk_lag]
    set_clock_latency -source $core_clk_lag [get_clocks core_clk]
}

# ============================================================================
# scan_clk ports
# ============================================================================

source /opt/signoff/sdc.tcl

# The top's 2.0 ns at its scan ports plus 0.2 ns across the top. Functional
# ports meet the top's boundary registers, which scan_clk clocks as well, and
# take the same budget. The stopped mclk reaches only deselected mux inputs,
# and is given the same delay so that no input is left open.
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_mode scan_en core_rst_n mclk_rst_n}} {
        lappend shift_inputs $port
    }
}

set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 2200 $shift_inputs
set_input_delay  {*}$scan_outside -min 0    $shift_inputs
set_output_delay {*}$scan_outside -max 2200 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]

# ============================================================================
# Reset inputs
# ============================================================================

set_input_delay {*}$scan_outside 0 [get_ports {core_rst_n mclk_rst_n}]

# core_rst_n is asynchronous and enters only through its reset synchronizer,
# bounded as in func since it runs on the same wires
set_max_delay 952 -ignore_clock_latency -from [get_ports core_rst_n]
# mclk_rst_n is asynchronous and enters only through reset synchronizers,
# bounded as in func since it runs on the same wires
set_max_delay 1250 -ignore_clock_latency -from [get_ports mclk_rst_n]
# Both resets are asynchronous, so their removal is not held to scan_clk
set_false_path -hold -from [get_ports {core_rst_n mclk_rst_n}]
