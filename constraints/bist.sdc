# ==============================================================================
# bist.sdc : constraints for the memory BIST mode at core clock
# ==============================================================================

set ::cab_mode bist
source constraints/common.tcl
