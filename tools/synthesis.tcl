# ============================================================================
# synthesis.tcl : gatesyn script, one level, flat, slow corner
# ============================================================================

# Words on the command line, as name value pairs:
#   top files sdc sdc_dir liberty lef dont_use output reports threads effort
array set option $argv

proc read_list {path} {
    set channel [open $path r]
    set words [regexp -all -inline {\S+} [read $channel]]
    close $channel
    return $words
}

# ============================================================================
# Libraries
# ============================================================================

set_thread_count $option(threads)

read_liberty -dont_use [read_list $option(dont_use)] {*}[read_list $option(liberty)]
read_lef {*}[read_list $option(lef)]

# ============================================================================
# Design and rules
# ============================================================================

read_rtl -top $option(top) {*}[read_list $option(files)]

# Registers keep their source names and polarity so that scan, the equivalence
# check and the sign-off register checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

link_design $option(top)

# Instantiated clock gates stay as written, also those held enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

read_sdc -read_dir $option(sdc_dir) $option(sdc)

# ============================================================================
# Build
# ============================================================================

synthesize -effort $option(effort) -stages $option(reports)/stages

file mkdir $option(reports)
report_results                     > $option(reports)/results.txt
report_cell_usage -flat            > $option(reports)/cells.txt
report_estimate -path_count 4      > $option(reports)/estimate.txt
report_checks -path_count 20       > $option(reports)/paths.txt
write_register_record -flat          $option(reports)/registers.tsv

write_netlist -flat $option(output)
