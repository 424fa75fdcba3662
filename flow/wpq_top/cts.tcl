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

# Each SRAM is clocked through a clock gate of its own. The gates' clock pins
# leave the core_clk net while the tree is built, or the tree builder hangs
# them on the leaves and the SRAMs are clocked a gate delay after the
# registers around them. Placement had left some gates 110 um from their
# SRAM, so each gate is put on the row above its SRAM's clock pin, which
# keeps the gated nets short and alike, and is sized up for the macro's pin.
set sram_clock_pins {}
set sram_gate_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set pin [$inst findITerm clk]
        set gate [[[$pin getNet] getFirstOutput] getInst]
        set gate_pin [$gate findITerm CLK]
        lappend sram_clock_pins $pin
        lappend sram_gate_pins $gate_pin
        $gate_pin disconnect
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
        $gate setLocation [[$pin getBBox] xMin] [[$inst getBBox] yMax]
        $gate setPlacementStatus PLACED
    }
}

# No copies of the clock muxes, so that each tree has one root to delay
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[layout_option tree_skew_bound $clock_max_skew] {*}[layout_option tree_single_gates]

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

# The SRAM gates share a branch of their own, built by the tree builder from a
# buffer amid the band, so that the eight macros are clocked within a few ps
# of each other. The branch is fed from a net of the ungated tree above the
# nearest leaf, with lag buffers, so that the macros are clocked some 35 ps
# before the registers that drive their inputs, which covers most of their
# flat hold time. A buffer of its own at each macro, each on a tree net near
# it, had spread the macros over 49 ps and, with the wire to the macro on
# the tree net, made the registers under those nets up to 20 ps late.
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

# sram_arrivals
#   Clock arrivals at the SRAMs' clock pins with the estimates brought up
#   to date.
proc sram_arrivals {} {
    estimate_parasitics -placement
    return [lmap pin $::sram_clock_pins {
        arrival [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "name == clk"]
    }]
}

# Branch root amid the gates
set xs {}
set ys {}
foreach pin $sram_gate_pins {
    set box [$pin getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set root_x [expr {round([lindex [spread $xs] 2])}]
set root_y [expr {round([lindex [spread $ys] 2])}]
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_root]
set branch_net [odb::dbNet_create $block sram_clock]
$branch_net setSigType CLOCK
[$branch_root findITerm Y] connect $branch_net
foreach pin $sram_gate_pins {
    $pin connect $branch_net
}
$branch_root setLocation $root_x $root_y
$branch_root setPlacementStatus PLACED

# Nearest ungated leaf to the branch root, and the registers' mean arrival
set leaves {}
set flop_arrivals {}
estimate_parasitics -placement
foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq $partition_master || $master eq $sram_master} {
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
set nearest ""
set best 1e30
dict for {name entry} $leaves {
    lassign $entry leaf nets
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {[llength $nets] > 2 && $distance < $best} {
        set best $distance
        set nearest $entry
    }
}
lassign $nearest leaf nets
set sram_clock_target [expr {[lindex [spread $flop_arrivals] 2] - $sram_clock_lead}]
puts [format "core_clk registers %.1f to %.1f ps, SRAMs aimed at %.1f ps" {*}[lrange [spread $flop_arrivals] 0 1] \
    $sram_clock_target]

# place_beside inst net
#   Places an instance on the driver of a net.
proc place_beside {inst net} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Branch below the root
[$branch_root findITerm A] connect [lindex $nets [expr {[llength $nets] / 2}]]
clock_tree_synthesis -clk_nets [list [$branch_net getName]] -root_buf $sram_clock_buffer \
    -buf_list $clock_buffers {*}[layout_option tree_skew_bound $sram_branch_skew] \
    {*}[layout_option tree_single_gates]
[$branch_root findITerm A] disconnect

# A buffer beside the driver of the tapped net carries the way to the
# branch root, so that the tree net gains one input pin and no wire. The
# latest tap that is not later than the aim is kept.
set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_tap]
set feed_net [odb::dbNet_create $block sram_clock_feed]
$feed_net setSigType CLOCK
[$tap_buffer findITerm Y] connect $feed_net
[$branch_root findITerm A] connect $feed_net
set tap ""
foreach net $nets {
    [$tap_buffer findITerm A] connect $net
    place_beside $tap_buffer $net
    set value [lindex [spread [sram_arrivals]] 2]
    [$tap_buffer findITerm A] disconnect
    if {$value <= $sram_clock_target + $sram_tolerance && ($tap eq "" || $value > [lindex $tap 1])} {
        set tap [list $net $value]
    }
}
if {$tap eq ""} {
    set tap [list [lindex $nets end] 0]
}
lassign $tap tap_net value
[$tap_buffer findITerm A] connect $tap_net
place_beside $tap_buffer $tap_net

# The aim is taken again from the registers, since the tap delays a few.
# Lag buffers in front of the root and the size of the tap buffer, whose
# drive sets the delay of the way to the root, then bring the macros within
# a few ps of it.
set sram_clock_target [expr {[domain_mean [domain_flops core_clk] ""] - $sram_clock_lead}]
set lag_master [[ord::get_db] findMaster $sram_lag_buffer]
set lags 0
set best ""
while 1 {
    foreach master $sram_tap_buffers {
        $tap_buffer swapMaster [[ord::get_db] findMaster $master]
        set value [lindex [spread [sram_arrivals]] 2]
        if {$best eq "" || abs($value - $sram_clock_target) < abs([lindex $best 2] - $sram_clock_target)} {
            set best [list $lags $master $value]
        }
    }
    if {$value > $sram_clock_target || $lags == $sram_lag_limit} {
        break
    }
    set lag [odb::dbInst_create $block $lag_master sram_clock_lag_$lags]
    set lag_net [odb::dbNet_create $block sram_clock_lagged_$lags]
    $lag_net setSigType CLOCK
    set feed [[$branch_root findITerm A] getNet]
    [$branch_root findITerm A] disconnect
    [$lag findITerm A] connect $feed
    [$lag findITerm Y] connect $lag_net
    [$branch_root findITerm A] connect $lag_net
    $lag setLocation $root_x $root_y
    $lag setPlacementStatus PLACED
    incr lags
}

# Back to the best of the tries
lassign $best keep master
$tap_buffer swapMaster [[ord::get_db] findMaster $master]
while {$lags > $keep} {
    incr lags -1
    set lag [$block findInst sram_clock_lag_$lags]
    set lag_net [[$lag findITerm Y] getNet]
    set feed [[$lag findITerm A] getNet]
    [$branch_root findITerm A] disconnect
    [$branch_root findITerm A] connect $feed
    odb::dbInst_destroy $lag
    odb::dbNet_destroy $lag_net
}
lassign [spread [sram_arrivals]] low high mean
puts [format "SRAMs clocked at %.1f to %.1f ps from %s through %s and %d lag buffers" $low $high \
    [$tap_net getName] $master $lags]
global_connect

# ============================================================================
# Partition core_clk pins on the top registers' mean
# ============================================================================

# The tree builder balances the partition pins as macro sinks from the
# partition's timing view, and fed the inner two of them some 15 ps earlier
# than the outer two (layout T41), which put their mean sinks 20.6 and
# 24.4 ps ahead of the top registers' mean, against the 20 ps of the
# specification's split. With the faster partition tree of C24 and the
# smaller core of T43 it hung u_channel3 on the core_clk mux's output itself,
# at the end of a long wire, which left the mux's AO22x2 with 41 fF and 273 ps
# of slew and every top register later. The partition's final stage writes
# its mean core_clk sink at SS, and each pin is aimed so that this mean lands
# on the top registers' mean within the tolerance:
# - a pin on the mux's output is fed through a buffer beside the mux, so that
#   the mux drives short wires only;
# - a late pin climbs its branch, through tree buffers alone and below the
#   mux's output: at each net up from its own it hangs on the net itself, in
#   place of a leaf that fed it alone, or else through a buffer beside the
#   net's driver, until the mean sink is no later than the tolerance, and
#   keeps the last try where that brings it nearer (on T46 a buffer beside a
#   driver further up left the pins 8 to 45 ps later, since the drivers
#   stand far from the pins);
# - an early pin then gets buffers in front of it, each of the size that
#   brings it nearest, while each brings it nearer.
set partition_mean {}
set channel [open $::env(PARTITION_CLOCK_SINKS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict set partition_mean {*}$line
    }
}
close $channel
if {![dict exists $partition_mean slow]} {
    error "no slow corner mean in $::env(PARTITION_CLOCK_SINKS)"
}
set inner_mean [dict get $partition_mean slow]

# pin_mismatch name
#   Mean sink of a partition less the top registers' mean, in ps, with the
#   estimates brought up to date.
proc pin_mismatch {name} {
    estimate_parasitics -placement
    set top_mean [domain_mean [domain_flops core_clk] ""]
    return [expr {[arrival [get_pins $name/core_clk]] + $::inner_mean - $top_mean}]
}

# feed_pin pin net master name
#   Feeds pin through a new buffer of master beside the driver of net, and
#   returns the buffer.
proc feed_pin {pin net master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net
    place_beside $buffer $net
    return $buffer
}

# unfeed_pin pin buffer ?net?
#   Takes a buffer from feed_pin out again, and puts the pin back on net,
#   by default the buffer's input net.
proc unfeed_pin {pin buffer {net ""}} {
    if {$net eq ""} {
        set net [[$buffer findITerm A] getNet]
    }
    set buffer_net [[$buffer findITerm Y] getNet]
    $pin disconnect
    $pin connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
}

set db [ord::get_db]
foreach inst $partitions {
    set name [$inst getName]
    set pin [$inst findITerm core_clk]
    set mismatch [pin_mismatch $name]
    set start $mismatch
    set climbed ""

    # A pin on the mux's output
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getName] eq $core_clock_mux} {
        feed_pin $pin [$pin getNet] [lindex $partition_trim_buffers end] ${name}_core_clk_feed
        set mismatch [pin_mismatch $name]
        set climbed " behind a buffer at the mux"
    }

    # A late pin climbs its branch
    if {$mismatch > $partition_pin_tolerance} {
        set nets {}
        set net [$pin getNet]
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
            set above [$net getFirstOutput]
            if {$above eq "NULL" || ![is_repeater [[$above getInst] getMaster]]} {
                break
            }
            lappend nets $net
        }
        set own [$pin getNet]
        set chosen ""
        foreach net $nets {
            $pin disconnect
            $pin connect $net
            set value [pin_mismatch $name]
            $pin disconnect
            $pin connect $own
            set chosen [list direct $net $value]
            if {$value <= $partition_pin_tolerance} {
                break
            }
            set buffer [feed_pin $pin $net [lindex $partition_trim_buffers end] ${name}_core_clk_feed]
            set value [pin_mismatch $name]
            unfeed_pin $pin $buffer $own
            if {$value <= $partition_pin_tolerance} {
                set chosen [list buffer $net $value]
                break
            }
        }
        if {$chosen ne "" && [lindex $chosen 2] < $mismatch} {
            lassign $chosen way net mismatch
            if {$way eq "buffer"} {
                feed_pin $pin $net [lindex $partition_trim_buffers end] ${name}_core_clk_feed
                set climbed " through a buffer from [$net getName]"
            } else {
                $pin disconnect
                $pin connect $net
                set climbed " on [$net getName]"

                # The leaf that fed the pin alone goes
                if {[llength [$own getITerms]] == 1} {
                    set leaf [[$own getFirstOutput] getInst]
                    [$leaf findITerm A] disconnect
                    odb::dbInst_destroy $leaf
                    odb::dbNet_destroy $own
                }
            }
        }
    }

    # An early pin gets buffers in front of it
    set trims 0
    while {$mismatch < -$partition_pin_tolerance && $trims < $partition_trim_limit} {
        set buffer [feed_pin $pin [$pin getNet] [lindex $partition_trim_buffers 0] ${name}_core_clk_trim_$trims]
        set best ""
        foreach master $partition_trim_buffers {
            $buffer swapMaster [$db findMaster $master]
            set value [pin_mismatch $name]
            if {$best eq "" || abs($value) < abs([lindex $best 1])} {
                set best [list $master $value]
            }
        }

        # The buffer stays only where it brings the mean sink nearer
        if {abs([lindex $best 1]) >= abs($mismatch)} {
            unfeed_pin $pin $buffer
            break
        }
        $buffer swapMaster [$db findMaster [lindex $best 0]]
        set mismatch [lindex $best 1]
        incr trims
    }
    puts [format "%s core_clk pin: mean sink %+.1f ps from the top registers' mean, %+.1f ps%s after %d trim buffers" \
        $name $start $mismatch $climbed $trims]
}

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

# The select of each clock mux comes from a cell near it. Placement had left
# the core_clk mux's select inverter 170 um away, and sign-off read 437 ps of
# slew at the mux on that wire (limit 320), which the flow passed over, as
# the select is held constant in both modes. A driver that serves the mux
# alone is moved beside it.
foreach name [list $core_clock_mux $cfg_clock_mux] {
    set mux [$block findInst $name]
    lassign [$mux getLocation] mux_x mux_y
    foreach term [$mux getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set net [$term getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 2 ||
            [llength [$net getBTerms]]} {
            continue
        }
        if {[is_repeater [[$driver getInst] getMaster]]} {
            [$driver getInst] setLocation $mux_x $mux_y
            puts "[[$driver getInst] getName] moved beside $name"
        }
    }
}

# A port's net to its own buffer stays as it is: setup repair had moved a
# gate onto the net of host_rsp_ready, which sign-off fails (port_buffers).
foreach port [$block getBTerms] {
    set net [$port getNet]
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [is_repeater [[[lindex $terms 0] getInst] getMaster]]} {
        set_dont_touch [$net getName]
    }
}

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
