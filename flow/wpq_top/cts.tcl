# ============================================================================
# cts.tcl : clock trees, SRAM clock pins above the leaves, setup repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage place

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers

# ============================================================================
# Trees
# ============================================================================

# The trees are routed on M5, which has a third of the resistance that the
# platform's clock wire value assumes.
set_wire_rc -clock -layer $clock_wire_layer

# The SRAMs' clock pins leave the core_clk net while the tree is built, or the
# tree builder gives them a macro tree of their own, clocked well before the
# registers around them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM clock pin joins the input net of the core_clk leaf buffer nearest
# to it, one stage above the registers, so that the macro is clocked 30 to
# 50 ps before the registers that drive its inputs. That covers most of the
# macro's flat hold time.
set leaves {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
}

foreach pin $sram_clock_pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set nearest ""
    set best 1e30
    dict for {name leaf} $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    $pin connect [[$nearest findITerm A] getNet]
    puts "[[$pin getInst] getName] clocked with the input of [$nearest getName]"
}

# ============================================================================
# Repair with the built tree
# ============================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
file mkdir [file join $::env(RESULTS_DIR) cts]
report_clock_latency -include_internal_latency > [file join $::env(RESULTS_DIR) cts latency.txt]
report_clock_skew > [file join $::env(RESULTS_DIR) cts skew.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > [file join $::env(RESULTS_DIR) cts timing.txt]

save_stage cts -def
report_stage cts $clocks
