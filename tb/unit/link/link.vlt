// ============================================================================
// link.vlt : Verilator waivers for the receive-side lint
// ============================================================================

`verilator_config

// package constants and helpers used by other units
lint_off -rule UNUSEDPARAM  -file "*rtl/rouen_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rouen_pkg.sv"

// the delay end flag is not needed, the scan never reaches the last tap
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/link_lane.sv" -match "*CFLAG*"

// primitive models
lint_off -file "*sim/ecp5/*.v"
lint_off -rule ZERODLY -file "*sim/ecp5/DELAYF.v"
