[options]
mode prove
depth 2
multiclock on
timeout 1800

[engines]
smtbmc z3

[script]
read_slang --top walk_clear_miter clock_gate_cell.sv clock_gate.sv homography.sv homography_walk_mutant.sv walk_clear_miter.sv
prep -top walk_clear_miter

[files]
tests/formal/clock_gate_cell.sv
rtl/clock_gate.sv
rtl/homography.sv
build/formal/src/homography_walk_mutant.sv
tests/formal/walk_clear_miter.sv
