[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang wpq_pkg.sv clock_gate_cell.sv wpq_clock_gate.sv wpq_retry_engine.sv wpq_retry_engine_props.sv --top wpq_retry_engine
hierarchy -top wpq_retry_engine
proc
delete t:$check n:u_props.* %d
prep -top wpq_retry_engine

[files]
rtl/wpq_pkg.sv
rtl/wpq_clock_gate.sv
tests/formal/clock_gate_cell.sv
rtl/wpq_retry_engine.sv
tests/formal/wpq_retry_engine_props.sv
