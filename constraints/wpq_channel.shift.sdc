# ============================================================================
# wpq_channel.shift.sdc : scan shift mode constraints of the channel
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The top muxes scan_clk onto core_clk, so in shift both pins carry the one
# scan clock. The partition muxes it onto mclk and mclk_div2 itself.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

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
