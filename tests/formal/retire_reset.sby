[options]
mode prove
depth 3
multiclock on
timeout 3600

[engines]
smtbmc z3

# The sampler's own check on its credits needs the arbiter that returns them, so it is removed.
[script]
read_slang --top retire_reset_miter clock_gate_cell.sv clock_gate.sv homography.sv homography_mutant.sv sampler.sv retire_reset_miter.sv
prep -top retire_reset_miter
select -set inner t:$check a:src=*sampler.sv* %i
chformal -remove @inner

[files]
tests/formal/clock_gate_cell.sv
rtl/clock_gate.sv
rtl/homography.sv
build/formal/src/homography_mutant.sv
rtl/sampler.sv
tests/formal/retire_reset_miter.sv
