# ============================================================================
# scan_capture.sdc : scan capture mode constraints
# ============================================================================

# scan_en stays free and is timed as a tester input, because it switches
# between the last shift and the capture edge
source [file join [file dirname [info script]] scan_common.sdc]
