# ============================================================================
# hold_buffers.awk : turns a layout's buffers into hold buffers
# ============================================================================

# Every buffer and inverter of the COMPONENTS section becomes an HB cell of
# its threshold voltage, which takes the hold-buffer share far over its limit.
/^COMPONENTS/ {
    inside = 1
}

/^END COMPONENTS/ {
    inside = 0
}

inside && $1 == "-" && $3 ~ /^(BUF|INV)x[0-9]+f?_ASAP7_75t_(R|L|SL)$/ {
    flavour = $3
    sub(/^.*_ASAP7_75t_/, "", flavour)
    $3 = "HB4xp67_ASAP7_75t_" flavour
}

{
    print
}
