`verilator_config
// primitive library from the synthesis tool, not project code
lint_off -file "*/ecp5/cells_bb.v"
