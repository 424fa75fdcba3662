[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang wpq_pkg.sv clock_gate_cell.sv wpq_clock_gate.sv wpq_match_array.sv wpq_match_array_props.sv --top wpq_match_array
hierarchy -top wpq_match_array
proc
delete t:$check n:u_props.* %d
prep -top wpq_match_array

[files]
rtl/wpq_pkg.sv
rtl/wpq_clock_gate.sv
tests/formal/clock_gate_cell.sv
rtl/wpq_match_array.sv
tests/formal/wpq_match_array_props.sv
