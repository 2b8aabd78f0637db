// ============================================================================
// spy.vlt : Verilator waivers for the spy buffer lint
// ============================================================================

`verilator_config

// package constants and helpers used by other units
lint_off -rule UNUSEDPARAM  -file "*rtl/rouen_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rouen_pkg.sv"
