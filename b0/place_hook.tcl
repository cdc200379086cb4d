# Revision B0: placement steps ahead of global placement, sourced by flow/place.tcl (PLACE_HOOK)
#
# One spare cluster fixed in the channel of the scan pins, as C0 has it
# (flow/scan_channel_spares.tcl).

source flow/scan_channel_spares.tcl
