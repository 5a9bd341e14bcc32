# ============================================================================
# final_image.tcl : picture of the routed chip
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# The supply grid would hide the routing, so it is left out
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
