// ============================================================================
// models.vlt : Verilator waivers for the primitive simulation models
// ============================================================================

`verilator_config

// behavioural models: blocking updates of derived clocks and string widths are intended
lint_off -file "*sim/ecp5/*.v"
lint_off -rule ZERODLY -file "*sim/ecp5/*.v"
