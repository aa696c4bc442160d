+incdir+tb
rtl/dbe_pkg.sv
model/dbe_model_pkg.sv
rtl/dbe_sync.sv
rtl/dbe_reset_sync.sv
rtl/dbe_clock_gate.sv
rtl/dbe_clock_mux.sv
rtl/dbe_sram_256x64.sv
rtl/dbe_regfile_128x64.sv
rtl/dbe_lane_rx.sv
rtl/dbe_eb_read.sv
rtl/dbe_deskew.sv
rtl/dbe_flit_stage.sv
rtl/dbe_intake.sv
rtl/dbe_context_bank.sv
rtl/dbe_context_store.sv
rtl/dbe_ack_merge.sv
rtl/dbe_barrier_table.sv
rtl/dbe_retire_scanner.sv
rtl/dbe_completion_builder.sv
rtl/dbe_control.sv
rtl/dbe_regs.sv
rtl/minium_dbe.sv
macros/fakeram_256x64.v
macros/fakeregfile_128x64.v
tb/minium_dbe_tb.sv
