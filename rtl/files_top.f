rtl/pec_reset_sync.sv
rtl/pec_sram_1p256x32.sv
rtl/pec_sram_1p256x16.sv
rtl/pec_sram_2p256x32.sv
rtl/pec_pe_mem.sv
rtl/pec_axil_slave.sv
rtl/pec_cfg_xfer.sv
rtl/pec_router.sv
rtl/pec_stream_in.sv
rtl/pec_stream_out.sv
rtl/pec_cluster.sv
