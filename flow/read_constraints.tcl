# ==============================================================================
# read_constraints.tcl : mode constraints read again after the scan stitch
# ==============================================================================
# The SDC saved with the floorplan predates the scan lockup latch, so later
# stages read the functional constraints again for its exception.

read_sdc $::env(CAB_SDC_FILE)
