# ============================================================================
# views.sdc
# Block constraints for the timing views, without drivers
# ============================================================================

# The timing model counts a port's driving cell into every arc, the clock
# port's too. The block's constraints are therefore read with
# set_driving_cell turned into a no-op, and the command is restored after.
# The caller sets ::MODE to func or shift.
if {![info exists ::MODE] || $::MODE ni {func shift}} {
    error "views.sdc: set ::MODE to func or shift before reading"
}

rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

try {
    source [file join [file dirname [info script]] chaves_mpr.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
