[options]
mode prove
depth 2
multiclock on

[engines]
smtbmc yices

[script]
# At the top, drain_data goes from the line store to the partitions alone
read_verilog -formal -lib kit_cells.v
read_slang wpq_pkg.sv wpq_sram_256x128.sv wpq_regfile_64x64.sv wpq_clock_gate.sv wpq_clock_mux.sv wpq_clock_divider.sv wpq_sync.sv wpq_reset_sync.sv wpq_secded_enc.sv wpq_secded_dec.sv wpq_async_fifo.sv wpq_gearbox_tx.sv wpq_gearbox_rx.sv wpq_match_array.sv wpq_retry_engine.sv wpq_issue.sv wpq_channel.sv wpq_ingress.sv wpq_line_store.sv wpq_reg_port.sv wpq_regs.sv wpq_response_merge.sv wpq_slot_alloc.sv wpq_top.sv --top wpq_top \
    --blackboxed-module wpq_channel --blackboxed-module wpq_line_store --blackboxed-module wpq_ingress \
    --blackboxed-module wpq_reg_port --blackboxed-module wpq_regs --blackboxed-module wpq_response_merge \
    --blackboxed-module wpq_slot_alloc --blackboxed-module wpq_reset_sync --blackboxed-module wpq_clock_mux \
    --blackboxed-module wpq_clock_gate
hierarchy -top wpq_top
proc
select -assert-count 4 wpq_top/w:drain_data %co1 w:* %d
select -assert-count 4 wpq_top/w:drain_data %co1 w:* %d wpq_top/t:wpq_channel %i
select -assert-count 1 wpq_top/w:drain_data %ci1 w:* %d wpq_top/t:wpq_line_store %i

# Kit models, but the clock gate as a latch and an AND gate
design -reset
read_verilog -formal kit_cells.v
delete =ICGx1_ASAP7_75t_R
read_slang wpq_pkg.sv clock_gate_cell.sv wpq_sram_256x128.sv wpq_regfile_64x64.sv wpq_clock_gate.sv wpq_clock_mux.sv wpq_clock_divider.sv wpq_sync.sv wpq_reset_sync.sv wpq_secded_enc.sv wpq_secded_dec.sv wpq_async_fifo.sv wpq_gearbox_tx.sv wpq_gearbox_rx.sv wpq_match_array.sv wpq_retry_engine.sv wpq_issue.sv wpq_channel.sv --top wpq_channel \
    --blackboxed-module wpq_match_array --blackboxed-module wpq_retry_engine --blackboxed-module wpq_issue \
    --blackboxed-module wpq_async_fifo --blackboxed-module wpq_gearbox_tx --blackboxed-module wpq_gearbox_rx \
    --blackboxed-module wpq_secded_enc --blackboxed-module wpq_secded_dec --blackboxed-module wpq_sync \
    --blackboxed-module wpq_reset_sync --blackboxed-module wpq_clock_divider --blackboxed-module wpq_clock_mux
hierarchy -top wpq_channel
proc

# drain_data has one reader, the register that drives drain_data_pin
select -assert-count 1 wpq_channel/w:drain_data %co1 w:* %d
select -assert-count 1 wpq_channel/w:drain_data %co1 w:* %d wpq_channel/w:drain_data_pin %ci1 w:* %d %i

# The same partition with its property
design -reset
read_verilog -formal kit_cells.v
delete =ICGx1_ASAP7_75t_R
read_slang wpq_pkg.sv clock_gate_cell.sv wpq_sram_256x128.sv wpq_regfile_64x64.sv wpq_clock_gate.sv wpq_clock_mux.sv wpq_clock_divider.sv wpq_sync.sv wpq_reset_sync.sv wpq_secded_enc.sv wpq_secded_dec.sv wpq_async_fifo.sv wpq_gearbox_tx.sv wpq_gearbox_rx.sv wpq_match_array.sv wpq_retry_engine.sv wpq_issue.sv wpq_channel.sv wpq_channel_props.sv --top wpq_channel \
    --blackboxed-module wpq_match_array --blackboxed-module wpq_retry_engine --blackboxed-module wpq_issue \
    --blackboxed-module wpq_async_fifo --blackboxed-module wpq_gearbox_tx --blackboxed-module wpq_gearbox_rx \
    --blackboxed-module wpq_secded_enc --blackboxed-module wpq_secded_dec --blackboxed-module wpq_sync \
    --blackboxed-module wpq_reset_sync --blackboxed-module wpq_clock_divider --blackboxed-module wpq_clock_mux
hierarchy -top wpq_channel
proc
delete wpq_channel/t:$check wpq_channel/n:u_props.* %d

# Black box outputs are free
cutpoint -blackbox
prep -top wpq_channel

[files]
tests/formal/kit_cells.v
tests/formal/clock_gate_cell.sv
rtl/wpq_pkg.sv
rtl/wpq_sram_256x128.sv
rtl/wpq_regfile_64x64.sv
rtl/wpq_clock_gate.sv
rtl/wpq_clock_mux.sv
rtl/wpq_clock_divider.sv
rtl/wpq_sync.sv
rtl/wpq_reset_sync.sv
rtl/wpq_secded_enc.sv
rtl/wpq_secded_dec.sv
rtl/wpq_async_fifo.sv
rtl/wpq_gearbox_tx.sv
rtl/wpq_gearbox_rx.sv
rtl/wpq_match_array.sv
rtl/wpq_retry_engine.sv
rtl/wpq_issue.sv
rtl/wpq_channel.sv
rtl/wpq_ingress.sv
rtl/wpq_line_store.sv
rtl/wpq_reg_port.sv
rtl/wpq_regs.sv
rtl/wpq_response_merge.sv
rtl/wpq_slot_alloc.sv
rtl/wpq_top.sv
tests/formal/wpq_channel_props.sv
