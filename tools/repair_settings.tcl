# ==============================================================================
# repair_settings.tcl
# Settings that every repair step keeps
# ==============================================================================

# Repairs take out port buffers that do not pay, but sign-off wants a buffer
# at every port that switches
set_opt_config -keep_port_buffers 1
