rtl/tsu_sync.sv
rtl/tsu_sram_256x64.sv
rtl/tsu_sram_128x64.sv
rtl/tsu_ingress.sv
rtl/tsu_hot_slice.sv
rtl/tsu_cold_bank.sv
rtl/tsu_secded_decoder.sv
rtl/tsu_result_stage.sv
rtl/tsu_secded_enc.sv
rtl/tsu_reset_control.sv
rtl/tsu_cdc_target.sv
rtl/tsu_regs_counter.sv
rtl/tsu_regs.sv
rtl/tsu_updater.sv
rtl/tsu_ahb_slave.sv
rtl/tsu_control.sv
rtl/tsu.sv
