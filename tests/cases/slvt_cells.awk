# ============================================================================
# slvt_cells.awk : moves a third of a layout's cells to SLVT
# ============================================================================

# Every third logic cell of the COMPONENTS section becomes its SLVT twin,
# which takes the SLVT share over its limit of a quarter.
/^COMPONENTS/ {
    inside = 1
}

/^END COMPONENTS/ {
    inside = 0
}

inside && $1 == "-" && $3 ~ /_ASAP7_75t_(R|L)$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
    count++
    if (count % 3 == 0) {
        sub(/_ASAP7_75t_(R|L)$/, "_ASAP7_75t_SL", $3)
    }
}

{
    print
}
