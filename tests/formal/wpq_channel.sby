[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal kit_cells.v
read_slang wpq_pkg.sv wpq_sram_256x128.sv wpq_regfile_64x64.sv wpq_clock_gate.sv wpq_clock_mux.sv wpq_clock_divider.sv wpq_sync.sv wpq_reset_sync.sv wpq_secded_enc.sv wpq_secded_dec.sv wpq_async_fifo.sv wpq_gearbox_tx.sv wpq_gearbox_rx.sv wpq_match_array.sv wpq_retry_engine.sv wpq_issue.sv wpq_channel.sv wpq_channel_props.sv --top wpq_channel \
    --blackboxed-module wpq_match_array --blackboxed-module wpq_retry_engine --blackboxed-module wpq_gearbox_tx \
    --blackboxed-module wpq_gearbox_rx --blackboxed-module wpq_secded_enc --blackboxed-module wpq_secded_dec \
    --blackboxed-module wpq_sync --blackboxed-module wpq_reset_sync --blackboxed-module wpq_clock_divider \
    --blackboxed-module wpq_clock_mux
hierarchy -top wpq_channel
proc
flatten
delete wpq_channel/t:$check
memory_map

# Both copies start from one state
setundef -zero -init
opt_clean

# drain_data is read by its pin register and by u_props alone
select -assert-count 2 wpq_channel/w:drain_data %co1 w:* %d

# The second copy clears idle drain data at the pin register
copy wpq_channel wpq_channel_held
cd wpq_channel_held
connect -port $driver$drain_data_pin D u_props.drain_data_held
cd

# Named signals but the drain data nets must agree, and black boxes are shared
equiv_make -make_assert -blacklist wpq_channel_drain_nets.txt wpq_channel_held wpq_channel wpq_channel_miter
hierarchy -top wpq_channel_miter
expose -evert
prep -top wpq_channel_miter

[files]
tests/formal/kit_cells.v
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
tests/formal/wpq_channel_props.sv
tests/formal/wpq_channel_drain_nets.txt
