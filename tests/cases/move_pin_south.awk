# ============================================================================
# move_pin_south.awk : bad floorplan input, one north pin moved south
# ============================================================================

# Rewrites the placement of the port named by PIN in a DEF so that it sits on
# the south edge (y = 0). The floorplan check must then fail on pin_sides.

/^ *- / {
    inside = ($2 == PIN)
}

inside && /\+ (PLACED|FIXED) \(/ {
    sub(/\( *-?[0-9]+ +-?[0-9]+ *\)/, "( " XPOS " 0 )")
    inside = 0
}

{
    print
}
