rtl/tae_sync.sv
rtl/tae_reset_sync.sv
rtl/tae_reset_ctrl.sv
rtl/tae_occ.sv
rtl/tae_clock_gate.sv
rtl/tae_sram_256x64.sv
rtl/tae_sram_64x64.sv
rtl/tae_history.sv
rtl/tae_link_rx.sv
rtl/tae_link_tx.sv
rtl/tae_config.sv
rtl/tae_window.sv
rtl/tae_equalizer.sv
rtl/tae_error.sv
rtl/tae_lms.sv
rtl/tae_predictor.sv
rtl/tae_export.sv
rtl/tae.sv
