rtl/rouen_pkg.sv
rtl/common/sync_bit.sv
rtl/common/sync_pulse.sv
rtl/common/async_fifo.sv
rtl/common/async_fifo_block.sv
rtl/spy/spy_ring.sv
rtl/spy/spy_buffer.sv
rtl/clocking/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/skid_slice.sv
rtl/common/boundary_send.sv
rtl/common/boundary_receive.sv
rtl/clocking/divider_phase.sv
rtl/clocking/divider_align.sv
rtl/clocking/reference_watchdog.sv
rtl/clocking/clock_sequencer.sv
rtl/clocking/clock_reset.sv
rtl/link/link_decoder.sv
rtl/link/link_deskew.sv
rtl/link/link_lane.sv
rtl/link/link_source.sv
rtl/link/link_side.sv
rtl/engine/engine_pkg.sv
rtl/engine/engine_memory.sv
rtl/engine/engine_array.sv
rtl/engine/engine_crossbar.sv
rtl/engine/engine_output.sv
rtl/engine/engine_encoder.sv
rtl/engine/engine_sequencer.sv
rtl/engine/engine.sv
rtl/engine/engine_boundary.sv
rtl/core/lutram_fifo.sv
rtl/core/node_features.sv
rtl/core/edge_features.sv
rtl/core/stub_table.sv
rtl/core/graph_builder.sv
rtl/core/builder_pair.sv
rtl/core/record_dispatch.sv
rtl/core/dispatch_boundary.sv
rtl/core/pair_boundary.sv
rtl/core/arbitration_boundary.sv
rtl/core/arbitration.sv
rtl/core/result_path.sv
rtl/core/core.sv
rtl/tx/encoder_8b10b.sv
rtl/tx/result_buffer.sv
rtl/tx/output_formatter.sv
rtl/tx/tx_lane.sv
rtl/tx/tx_side.sv
rtl/host/host_pkg.sv
rtl/host/rgmii_rx.sv
rtl/host/rgmii_tx.sv
rtl/host/mac_rx.sv
rtl/host/mac_tx.sv
rtl/host/packet_filter.sv
rtl/host/port_counters.sv
rtl/host/host_protocol.sv
rtl/host/register_port.sv
rtl/host/event_count.sv
rtl/host/mdio_master.sv
rtl/host/registers.sv
rtl/host/host_bridge.sv
rtl/rouen_top.sv
