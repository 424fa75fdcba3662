[options]
mode prove
depth 14
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal kit_cells.v
read_slang wpq_pkg.sv wpq_clock_gate.sv wpq_sram_256x128.sv wpq_line_store.sv wpq_line_store_props.sv --top wpq_line_store
hierarchy -top wpq_line_store
proc
delete wpq_line_store/t:$check wpq_line_store/n:u_props.* %d
prep -top wpq_line_store

[files]
tests/formal/kit_cells.v
rtl/wpq_pkg.sv
rtl/wpq_clock_gate.sv
rtl/wpq_sram_256x128.sv
rtl/wpq_line_store.sv
tests/formal/wpq_line_store_props.sv
