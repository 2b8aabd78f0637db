// ============================================================================
// core.vlt : Verilator waivers for the core lint
// ============================================================================

`verilator_config

// package constants and helpers used by other units
lint_off -rule UNUSEDPARAM  -file "*rtl/rouen_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rouen_pkg.sv"

// the four reserved candidate bits are ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/graph_builder.sv" -match "*rec_data*143:140*"

// labels reach the arbitration from the lane record before the first score,
// so the copies the engine returns at the end of the event are not read
lint_off -rule PINCONNECTEMPTY -file "*rtl/engine/engine_boundary.sv"

// behavioural engine stand-in of the unit test
lint_off -file "*tb/unit/core/engine_stub.sv"
