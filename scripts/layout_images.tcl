# ============================================================================
# layout_images.tcl : pictures of the placed chip
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# The supply grid would hide the cells, so it is left out
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $::env(IMAGE_DIR)/placement.png
