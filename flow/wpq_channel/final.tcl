# ============================================================================
# final.tcl : fill, final database, netlist and extracted timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_scenes route

set reports [file join $::env(RESULTS_DIR) final]
file mkdir $reports

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# Written ahead of extraction, which drops the router's patches
save_stage final -def
write_verilog [stage_file final v]

# ============================================================================
# Extraction
# ============================================================================

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file final spef]
read_spef [stage_file final spef]

# One file for each extraction corner, for the hand-off
foreach entry $::env(EXTRACTION_CORNERS) {
    lassign [split $entry :] corner model
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef [file join $::env(RESULTS_DIR) final $::env(DESIGN_NAME)_$corner.spef]
}

# ============================================================================
# Results
# ============================================================================

# Timed on the main extraction, with the constraints read after it
read_spef [stage_file final spef]
read_scene_constraints

# The core_clk pin's lag behind the scan_clk pin in shift at each corner, at
# which the top aims its scan_clk feed
set channel [open [file join $reports scan_clock_lag.txt] w]
foreach corner {slow fast} {
    set_mode shift_$corner
    set ::timing_scene shift_$corner
    set_clock_latency -source 0 [get_clocks core_clk]
    set lag [core_clk_lag]
    set_clock_latency -source $lag [get_clocks core_clk]
    puts $channel [format "%-5s %7.1f" $corner $lag]
    puts [format "core_clk pin lag in shift at the %s corner: %.1f ps" $corner $lag]
}
unset ::timing_scene
close $channel

# The mean core_clk arrival at the partition's sinks in func at each corner,
# register files included and clock gates and the divider left out, as the
# insertion check counts it; the top aims each core_clk pin so that this
# mean lands on its own registers' mean
set channel [open [file join $reports core_clk_sinks.txt] w]
foreach corner {slow fast} {
    set_mode func_$corner
    set values {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]] || [string match *divider* [get_full_name $cell]]} {
            continue
        }
        with_output_to_variable report {report_arrival -scene func_$corner -digits 3 $pin}
        if {![regexp {\(core_clk \^\) r \S+:(-?[0-9.]+)} $report -> late]} {
            error "no core_clk arrival at [get_full_name $pin] at the $corner corner"
        }
        lappend values $late
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $channel [format "%-5s %7.1f" $corner $mean]
    puts [format "core_clk mean sink at the %s corner: %.1f ps over %d sinks" $corner $mean [llength $values]]
}
close $channel
set_mode [lindex [scene_names] 0]

detailed_route {*}[layout_option route_check_only] -output_drc [file join $reports drc.rpt]

foreach scene [scene_names] {
    set_mode [dict get $::scene_modes $scene]
    report_checks -path_delay min_max -scenes $scene -group_path_count 5 -format full_clock_expanded \
        > [file join $reports timing_$scene.txt]
    report_clock_latency -scenes $scene > [file join $reports latency_$scene.txt]
    report_clock_skew -scenes $scene > [file join $reports skew_$scene.txt]
}
set_mode [lindex [scene_names] 0]

report_stage final $clocks [scene_names]
