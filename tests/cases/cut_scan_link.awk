# ============================================================================
# cut_scan_link.awk : cuts one scan chain link in a layout
# ============================================================================

# The SKIP-th scan input in the NETS section (default the 100th) loses its
# net, so that flop's SI floats and its chain can carry no pattern.
BEGIN {
    if (SKIP == "") {
        SKIP = 100
    }
}

/^NETS/ {
    inside = 1
}

/^END NETS/ {
    inside = 0
}

inside && !done && / SI \)/ {
    seen++
    if (seen == SKIP) {
        sub(/\( [^ ]+ SI \) /, "")
        done = 1
    }
}

{
    print
}
