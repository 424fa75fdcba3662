# ============================================================================
# slvt_share.tcl : share of SLVT cells in a layout
# ============================================================================

source [file join [file dirname [info script]] check_procs.tcl]

set limit 25.0
set block [read_layout slvt_share]

# ============================================================================
# Count by threshold voltage
# ============================================================================

set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
        continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}

set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
note cells "$total (filler, decap, tap and macros left out)"
note by_threshold "RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL], other [dict get $counts other]"
verdict cells_counted [expr {$total > 0}] "$total standard cells in [file tail $::env(DEF)]"
verdict slvt_share [expr {$total > 0 && $share <= $limit}] \
    [format "%.2f %% SLVT (at most %.0f %%)" $share $limit]

finish slvt_share
