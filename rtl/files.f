rtl/rip_pkg.sv
rtl/rip_crc_pkg.sv
rtl/rip_regmap_pkg.sv
rtl/rip_render_pkg.sv
rtl/rip_tx_watch.sv
rtl/rip_clocks.sv
rtl/rip_rx_phy.sv
rtl/rip_tx_phy.sv
rtl/rip_rx_align.sv
rtl/rip_rx_buffer.sv
rtl/rip_rx_deframe.sv
rtl/rip_rx_seq.sv
rtl/rip_rx_link.sv
rtl/rip_dispatch.sv
rtl/rip_walker.sv
rtl/rip_distributor.sv
rtl/rip_ecp5_muxes.sv
rtl/rip_dose_select.sv
rtl/rip_engine.sv
rtl/rip_async_fifo.sv
rtl/rip_skid.sv
rtl/rip_cache_tags.sv
rtl/rip_cache_data.sv
rtl/rip_cache_port.sv
rtl/rip_cache.sv
rtl/rip_sdram_phy.sv
rtl/rip_sdram_ctrl.sv
rtl/rip_diag.sv
rtl/rip_merge_bank.sv
rtl/rip_merge.sv
rtl/rip_framer.sv
rtl/rip_out_fifo.sv
rtl/rip_tx_gearbox.sv
rtl/rip_error_gather.sv
rtl/rip_stripe_ctrl.sv
rtl/rip_spi_slave.sv
rtl/rip_event_log.sv
rtl/rip_supervisor.sv
rtl/rip_regs.sv
rtl/rip_top.sv
