rtl/common/pfp_pkg.sv
rtl/slice/pfp_find_first.sv
rtl/slice/pfp_round_robin.sv
rtl/slice/pfp_port_queue.sv
rtl/slice/pfp_arrival_order.sv
rtl/slice/pfp_dispatch.sv
rtl/slice/pfp_tag_tracker.sv
rtl/slice/pfp_update_slot.sv
rtl/slice/pfp_record_prepare.sv
rtl/slice/pfp_update.sv
rtl/slice/pfp_grant_queue.sv
rtl/slice/pfp_flush_queue.sv
rtl/slice/pfp_initialiser.sv
rtl/slice/pfp_collar_mux.sv
rtl/slice/pfp_collar_test.sv
rtl/slice/pfp_stream_ram.sv
rtl/slice/pfp_tag_ram.sv
rtl/slice/pfp_stream_collar.sv
rtl/slice/pfp_tag_collar.sv
rtl/slice/pfp_slice.sv
