# dmu functional mode for timing views

# Read the functional constraints without their port drivers. The timing
# model would otherwise count the driving cell into every arc, the clock
# port's too, and the top adds its own drivers.
rename set_driving_cell port_driving_cell
proc set_driving_cell {args} {}
try {
    source constraints/dmu_func.sdc
} finally {
    rename set_driving_cell {}
    rename port_driving_cell set_driving_cell
}
