rtl/peq_clock_gate.sv
rtl/peq_sync.sv
rtl/peq_reset_sync.sv
rtl/peq_sram_1p512x64.sv
rtl/peq_sram_2p256x32.sv
rtl/peq_lane_filter.sv
rtl/peq_slicer.sv
rtl/peq_tap_ring.sv
rtl/peq_lane.sv
rtl/peq_post_mac.sv
rtl/peq_post_divider.sv
rtl/peq_post.sv
rtl/peq_store_channel.sv
rtl/peq_tap_store.sv
rtl/peq_capture_round.sv
rtl/peq_capture.sv
rtl/peq_sequencer.sv
rtl/peq_regs.sv
rtl/peq_mbist.sv
rtl/douala_peq.sv
