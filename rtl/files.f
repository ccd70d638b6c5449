rtl/clock_gate.sv
rtl/tie_cell.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/sram_64x256.sv
rtl/cfg_sync.sv
rtl/apb_regs.sv
rtl/tone_ingest.sv
rtl/weight_store.sv
rtl/weight_apply.sv
rtl/prior_table.sv
rtl/demap_lane.sv
rtl/llr_output.sv
rtl/aragats_sdm.sv
