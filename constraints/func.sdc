# ==============================================================================
# func.sdc : constraints for the functional mode
# ==============================================================================

set ::cab_mode func
source constraints/common.tcl
