# ============================================================================
# cts.tcl : clock trees, SRAM clock pins above the leaves, repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] scan.tcl]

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

# No copies of the clock muxes, so that each tree has one root to delay
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -no_gate_clones

# The tree builder puts a buffer on each mclkN port, which leaves the port for
# one partition pin only. It is taken out again, so that the partition's own
# tree starts right at the port.
set partitions [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $partition_master ? $inst : ""}
}] ?*]
foreach inst $partitions {
    set tree_net [[$inst findITerm mclk] getNet]
    set driver [$tree_net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    set port_net [[$buffer findITerm A] getNet]
    foreach term [$tree_net getITerms] {
        if {[$term getInst] ne $buffer} {
            $term disconnect
            $term connect $port_net
        }
    }
    puts "[$buffer getName] taken off [$port_net getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tree_net
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# ungated net
#   True where the net is fed from the core_clk mux through tree buffers
#   alone, with no clock gate on the way.
proc ungated {net root} {
    while {$net ne $root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 1
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from a
# net of the ungated tree above the nearest leaf, so that the macro is
# clocked 30 to 50 ps before the registers that drive its inputs. That covers
# most of its flat hold time. The buffer taps the level of the tree at which
# the macro's arrival comes nearest to that. Hanging the pin straight on a
# tree net put 25 fF at the end of a long wire, and clocked the macros late.
set core_root [[[$block findInst $core_clock_mux] findITerm Y] getNet]

# tree_above net
#   Nets from this one up to the core_clk mux, through tree buffers alone,
#   or nothing where a clock gate stands on the way.
proc tree_above {net root} {
    set nets [list $net]
    while {$net ne $root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

set leaves {}
set flop_arrivals {}
estimate_parasitics -placement
foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq $partition_master} {
        continue
    }
    lappend flop_arrivals [arrival $pin]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        continue
    }
    set leaf [$driver getInst]
    if {![dict exists $leaves [$leaf getName]]} {
        dict set leaves [$leaf getName] [list $leaf [tree_above [[$leaf findITerm A] getNet] $core_root]]
    }
}
set sram_clock_target [expr {[lindex [spread $flop_arrivals] 2] - $sram_clock_lead}]

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach pin $sram_clock_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e30
    dict for {name entry} $leaves {
        lassign $entry leaf nets
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {[llength $nets] > 1 && $distance < $best} {
            set best $distance
            set nearest $entry
        }
    }
    lassign $nearest leaf nets

    set macro [[$pin getInst] getName]
    set buffer [odb::dbInst_create $block $sram_buffer_master ${macro}_clock_buffer]
    set net [odb::dbNet_create $block ${macro}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED

    set best ""
    for {set level 1} {$level < [llength $nets]} {incr level} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $nets $level]
        estimate_parasitics -placement
        set value [arrival [get_pins -of_objects [get_cells [$pin getInst]] -filter "name == clk"]]
        if {$best eq "" || abs($value - $sram_clock_target) < abs([lindex $best 1] - $sram_clock_target)} {
            set best [list $level $value]
        }
    }
    lassign $best level value
    set tap [lindex $nets $level]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    puts [format "%s clocked at %.1f ps from %s, %d levels above %s" $macro $value [$tap getName] \
        $level [$leaf getName]]
}
global_connect

# ============================================================================
# Scan chains
# ============================================================================

# Stitched in placement order, neighbours in a chain sat on different leaves,
# up to 40 ps apart, and most chain links then needed hold cells. Flops that
# share a leaf are linked in a row instead, which leaves skew only where a
# chain passes from one leaf to the next.
set lengths [stitch_by_leaves $scan_chains $scan_band]
puts "scan chains: $lengths"

# ============================================================================
# Repair with the built tree
# ============================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
file mkdir [file join $::env(RESULTS_DIR) cts]
report_clock_skew > [file join $::env(RESULTS_DIR) cts skew.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > [file join $::env(RESULTS_DIR) cts timing.txt]

save_stage cts -def
report_stage cts $clocks
clock_figures cts
