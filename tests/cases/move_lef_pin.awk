# ============================================================================
# move_lef_pin.awk : bad abstract, one pin shape moved along the edge
# ============================================================================

# Moves the first shape of the pin named by PIN in an abstract LEF by SHIFT um
# in x. The abstract check must then fail on pin_shapes.

$1 == "PIN" {
    inside = ($2 == PIN)
}

inside && $1 == "RECT" {
    $2 = sprintf("%.3f", $2 + SHIFT)
    $4 = sprintf("%.3f", $4 + SHIFT)
    inside = 0
}

{
    print
}
