// ============================================================================
// host.vlt : Verilator waivers for the host port lint
// ============================================================================

`verilator_config

// primitive models
lint_off -file "*sim/ecp5/*.v"
lint_off -rule ZERODLY -file "*sim/ecp5/DELAYF.v"
