# ============================================================================
# write_sdc.tcl : one mode's constraints as a single flat file
# ============================================================================

source [file join [file dirname [info script]] read_corner.tcl]

# The mode's files are read as sign-off reads them, from the project's root,
# and the timer writes back what they set, with every object list resolved
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC)
