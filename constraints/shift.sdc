# ==============================================================================
# shift.sdc : constraints for the scan shift mode
# ==============================================================================

set ::cab_mode shift
source constraints/common.tcl
