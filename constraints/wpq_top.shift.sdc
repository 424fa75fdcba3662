# ============================================================================
# wpq_top.shift.sdc : top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Each partition clocks its media registers from scan_clk here, but its view
# knows them only by its mclk pin. mclkN therefore takes scan_clk's waveform,
# so that those registers are timed as the scan_clk registers they are.
foreach channel {0 1 2 3} {
    create_clock -name mclk$channel -period 10000 [get_ports mclk$channel]
}

# Virtual: the clock of partition N's media registers as its ports see it
foreach channel {0 1 2 3} {
    create_clock -name mclk${channel}_phy -period 10000
}

set_clock_uncertainty -setup 100 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {scan_clk mclk0 mclk1 mclk2 mclk3}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: both clock muxes pass scan_clk, every scan flop takes its chain
# input and the reset synchronizer outputs are forced inactive.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Ports, scan_clk
# ----------------------------------------------------------------------------
# Every register runs on scan_clk here, so the chain ports and the functional
# ports alike get a fifth of its period outside. The ports of partition N's
# media registers (phyN_ and the last two chains of each partition) count from
# the virtual clock of those registers, as in func mode, and the others from
# the mean arrival at this level's registers.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] wpq_top.common.sdc]

set scan_outside  [at_mean_arrival scan_clk]
set clock_ports   [get_ports {core_clk cfg_clk mclk0 mclk1 mclk2 mclk3 scan_clk}]
set mode_ports    [get_ports {scan_mode scan_en}]
set reset_ports   [get_ports *_rst_n]

set media_ports {}
foreach channel {0 1 2 3} {
    set_clock_latency [media_latency $channel] [get_clocks mclk${channel}_phy]

    set first [expr {8 * $channel + 6}]
    set inputs  [get_ports -filter "direction == input" \
        [list phy${channel}_* "scan_in\[$first\]" "scan_in\[[expr {$first + 1}]\]"]]
    set outputs [get_ports -filter "direction == output" \
        [list phy${channel}_* "scan_out\[$first\]" "scan_out\[[expr {$first + 1}]\]"]]
    lappend media_ports {*}$inputs {*}$outputs

    set_input_delay  -clock mclk${channel}_phy -max 2000 $inputs
    set_input_delay  -clock mclk${channel}_phy -min 0    $inputs
    set_output_delay -clock mclk${channel}_phy -max 2000 $outputs
    set_output_delay -clock mclk${channel}_phy -min 0    $outputs
}

set data_inputs  [lmap port [get_ports -filter "direction == input" *] {
    if {$port in $clock_ports || $port in $mode_ports || $port in $reset_ports || $port in $media_ports} continue
    set port
}]
set data_outputs [lmap port [all_outputs] {
    if {$port in $media_ports} continue
    set port
}]

set_input_delay  {*}$scan_outside -max 2000 $data_inputs
set_input_delay  {*}$scan_outside -min 0    $data_inputs
set_output_delay {*}$scan_outside -max 2000 $data_outputs
set_output_delay {*}$scan_outside -min 0    $data_outputs

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
set_input_delay {*}$scan_outside 0 $reset_ports

# The resets still clear the synchronizers asynchronously, which run on
# scan_clk here, so one scan_clk period bounds them.
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
# The resets are asynchronous to scan_clk, so hold has no meaning.
set_false_path -hold -from $reset_ports
