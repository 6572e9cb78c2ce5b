rtl/fde_sram_512x32.v
rtl/fde_clock_gate.v
rtl/fde_sync.v
rtl/fde_reset_sync.v
rtl/fde_integral.v
rtl/fde_band_store.v
rtl/fde_variance.v
rtl/fde_column_align.v
rtl/fde_lane.v
rtl/fde_classifier_store.v
rtl/fde_sequencer.v
rtl/fde_results.v
rtl/fde_regs.v
rtl/fde.v
