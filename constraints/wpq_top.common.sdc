# ============================================================================
# wpq_top.common.sdc : clock arrival inside and at the partitions
# ============================================================================

# media_latency channel
#   Latest clock arrival at partition N's media registers, from the top's
#   mclkN pin through the tree that the partition's view gives (the late
#   figure of the rising edge's latency line), at the corner being timed
#   (::timing_scene names it where a session holds several), or 0 before the
#   top's tree is built.
proc media_latency {channel} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return 0.0
    }
    set scene {}
    if {[info exists ::timing_scene]} {
        set scene [list -scenes $::timing_scene]
    }
    with_output_to_variable report \
        [list report_clock_latency -include_internal_latency -clock mclk$channel {*}$scene]
    set rising [string range $report 0 [string first "fall -> fall" $report]]
    if {![regexp -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+latency\s*$} $rising -> latest]} {
        return 0.0
    }
    return $latest
}

# scan_arrival channel
#   Early and late arrival of scan_clk at partition N's scan_clk pin, which
#   clocks its media registers in shift mode, at the corner being timed, or
#   0 before the top's tree is built.
proc scan_arrival {channel} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return {0.0 0.0}
    }
    set scene {}
    if {[info exists ::timing_scene]} {
        set scene [list -scene $::timing_scene]
    }
    with_output_to_variable report \
        [list report_arrival {*}$scene [get_pins u_channel$channel/scan_clk]]
    if {![regexp {\(scan_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
        return {0.0 0.0}
    }
    return [list $early $late]
}
