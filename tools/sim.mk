# ==============================================================================
# sim.mk : simulator options of the project's own checks
# ==============================================================================
# Kept apart from tools.mk, which every layout stage counts as an input.

# A macro for the simulated sources, given as this prefix and NAME=VALUE
SIMULATE_DEFINE := +define+
