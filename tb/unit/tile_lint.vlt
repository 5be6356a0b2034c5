`verilator_config

// package constants that serve other blocks
lint_off -rule UNUSEDPARAM -file "*/bgo_pkg.sv"
