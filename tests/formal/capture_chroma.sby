[options]
mode prove
depth 4
multiclock on
timeout 1800

[engines]
smtbmc z3

[script]
read_slang --top capture_chroma_miter clock_gate_cell.sv clock_gate.sv sync_2ff.sv cam_capture.sv cam_capture_mutant.sv cam_fifo.sv decimator.sv capture_chroma_miter.sv
prep -top capture_chroma_miter

[files]
tests/formal/clock_gate_cell.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/cam_capture.sv
build/formal/src/cam_capture_mutant.sv
rtl/cam_fifo.sv
rtl/decimator.sv
tests/formal/capture_chroma_miter.sv
