[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang wpq_pkg.sv clock_gate_cell.sv wpq_clock_gate.sv wpq_issue.sv wpq_issue_props.sv --top wpq_issue
hierarchy -top wpq_issue
proc
delete t:$check n:u_props.* %d
prep -top wpq_issue

[files]
rtl/wpq_pkg.sv
rtl/wpq_clock_gate.sv
tests/formal/clock_gate_cell.sv
rtl/wpq_issue.sv
tests/formal/wpq_issue_props.sv
