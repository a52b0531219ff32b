`verilator_config
// The package serves every unit, so a unit lint sees most of its constants unused.
lint_off -rule UNUSEDPARAM -file "*fh_pkg.sv"
