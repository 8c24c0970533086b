# ============================================================================
# views.sdc
# Functional constraints for the block's timing views
# ============================================================================

# The timing model counts a port's driving cell into every arc, the clock
# port's too. The block's constraints are therefore read with
# set_driving_cell turned into a no-op, and the command is restored after.
set ::MODE func
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

try {
    source [file join [file dirname [info script]] chaves_mpr.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
