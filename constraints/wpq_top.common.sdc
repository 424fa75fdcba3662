# ============================================================================
# wpq_top.common.sdc : latency of the PHY clocks behind the partitions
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
