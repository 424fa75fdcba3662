# ============================================================================
# wpq_top.func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 952   [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

foreach channel {0 1 2 3} {
    create_clock -name mclk$channel -period 1250 [get_ports mclk$channel]
}

# Virtual: PHY N's own clock, which times the phyN_ ports (see below)
foreach channel {0 1 2 3} {
    create_clock -name mclk${channel}_phy -period 1250
}

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 35  [get_clocks mclk*]
set_clock_uncertainty -hold  8   [get_clocks mclk*]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk cfg_clk mclk0 mclk1 mclk2 mclk3}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: both clock muxes pass the functional clock and every scan
# flop takes its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Host interface, core_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set host_inputs  [get_ports -filter "direction == input"  host_*]
set host_outputs [get_ports -filter "direction == output" host_*]

set_input_delay  {*}$core_outside -max 400 $host_inputs
set_input_delay  {*}$core_outside -min 0   $host_inputs
set_output_delay {*}$core_outside -max 400 $host_outputs
set_output_delay {*}$core_outside -min 0   $host_outputs

# ----------------------------------------------------------------------------
# Register port, cfg_clk
# ----------------------------------------------------------------------------
set cfg_outside [at_mean_arrival cfg_clk]
set reg_inputs  [get_ports -filter "direction == input"  reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]

set_input_delay  {*}$cfg_outside -max 5000 $reg_inputs
set_input_delay  {*}$cfg_outside -min 0    $reg_inputs
set_output_delay {*}$cfg_outside -max 5000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0    $reg_outputs

# The request and its held address and data are sampled in core_clk after two
# synchronizer stages, so the crossing is bounded to one core_clk period.
set_max_delay 952 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Hold across the asynchronous crossing into core_clk has no meaning.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The acknowledge and read data are sampled in cfg_clk after two synchronizer
# stages, so the crossing is bounded to one cfg_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold across the asynchronous crossing into cfg_clk has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Media interfaces, mclk0 to mclk3
# ----------------------------------------------------------------------------
# The phyN_ ports wire straight to partition N, whose registers their budgets
# count from. The mean arrival at this level cannot see registers inside a
# partition, so the budgets count from PHY N's virtual clock instead, which
# arrives as late as the latest media register behind the partition's mclk
# pin. Counted from the bare port clock, every media input would miss hold
# by the partition's whole tree.
source [file join [file dirname [info script]] wpq_top.common.sdc]

foreach channel {0 1 2 3} {
    set_clock_latency [media_latency $channel] [get_clocks mclk${channel}_phy]

    set phy_inputs  [get_ports -filter "direction == input"  phy${channel}_*]
    set phy_outputs [get_ports -filter "direction == output" phy${channel}_*]

    set_input_delay  -clock mclk${channel}_phy -max 450 $phy_inputs
    set_input_delay  -clock mclk${channel}_phy -min 0   $phy_inputs
    set_output_delay -clock mclk${channel}_phy -max 450 $phy_outputs
    set_output_delay -clock mclk${channel}_phy -min 0   $phy_outputs
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_en is held low, so a chain's ports only reach or leave functional
# registers. Each is timed on the clock of its own chain, with a small budget
# outside.
proc chain_ports {direction first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_${direction}\[$chain\]"
    }
    return [get_ports $names]
}

proc chain_delays {outside first last} {
    set inputs  [chain_ports in  $first $last]
    set outputs [chain_ports out $first $last]
    set_input_delay  {*}$outside -max 100 $inputs
    set_input_delay  {*}$outside -min 0   $inputs
    set_output_delay {*}$outside -max 100 $outputs
    set_output_delay {*}$outside -min 0   $outputs
}

foreach channel {0 1 2 3} {
    set first [expr {8 * $channel}]
    chain_delays $core_outside                  $first              [expr {$first + 5}]
    chain_delays [list -clock mclk${channel}_phy] [expr {$first + 6}] [expr {$first + 7}]
}
chain_delays $core_outside 32 34
chain_delays $cfg_outside  35 35

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside  0 [get_ports cfg_rst_n]
foreach channel {0 1 2 3} {
    set_input_delay {*}[at_mean_arrival mclk$channel] 0 [get_ports mclk${channel}_rst_n]
}

# core_rst_n asserts asynchronously and is released through two-stage
# synchronizers in core_clk and cfg_clk at this level and in core_clk in each
# partition, so one core_clk period
# bounds it.
set_max_delay 952 -ignore_clock_latency -from [get_ports core_rst_n]
# The reset is asynchronous to every clock, so hold has no meaning.
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n is released through a two-stage synchronizer in cfg_clk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The reset is asynchronous to cfg_clk, so hold has no meaning.
set_false_path -hold -from [get_ports cfg_rst_n]

# mclkN_rst_n passes to partition N, which synchronizes it in mclk.
set_max_delay 1250 -ignore_clock_latency -from [get_ports mclk*_rst_n]
# The reset is asynchronous to mclk, so hold has no meaning.
set_false_path -hold -from [get_ports mclk*_rst_n]
