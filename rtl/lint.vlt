`verilator_config
// primitive library from the synthesis tool, not project code
lint_off -file "*/ecp5/cells_bb.v"
// shared constants, not every one is used in every build
lint_off -rule UNUSEDPARAM -file "*/rip_*pkg.sv"
// status outputs left open on purpose at the top level
lint_off -rule PINCONNECTEMPTY -file "*/rip_top.sv"
// the clock start sequencer resets asynchronously on the same core reset that the
// rest of the core uses synchronously
lint_off -rule SYNCASYNCNET -file "*/rip_top.sv"
