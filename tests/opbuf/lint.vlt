// -----------------------------------------------------------------------------
// lint.vlt  Verilator waivers for the kit cell models
// -----------------------------------------------------------------------------

`verilator_config

lint_off -file "*asap7sc7p5t_*"
lint_off -rule SPECIFYIGN -file "*asap7sc7p5t_*"
