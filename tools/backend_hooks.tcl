# ==============================================================================
# backend_hooks.tcl
# Layout tool's own settings for the back-end stages
# ==============================================================================

# The tree builder trades skew for slack unless a bound is given.
set clock_tree_options [list -max_skew $::env(CTS_MAX_SKEW)]

# Repair buffers nets against crosstalk, which no limit of the specification
# asks for. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
