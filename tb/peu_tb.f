// ---------------------------------------------------------------
// peu_tb.f  Source list of the top-level testbench
// ---------------------------------------------------------------

// design
rtl/peu_pkg.sv
rtl/peu.sv
rtl/peu_beat_queue.sv
rtl/peu_check_arm.sv
rtl/peu_clock_gate.sv
rtl/peu_combine.sv
rtl/peu_compare.sv
rtl/peu_diagonal.sv
rtl/peu_dict.sv
rtl/peu_dispatch.sv
rtl/peu_fifo.sv
rtl/peu_gearbox.sv
rtl/peu_ingress.sv
rtl/peu_lane.sv
rtl/peu_lane_input.sv
rtl/peu_merge.sv
rtl/peu_merge_slice.sv
rtl/peu_program.sv
rtl/peu_query.sv
rtl/peu_reduce.sv
rtl/peu_reg_file.sv
rtl/peu_reg_front.sv
rtl/peu_reset_pipe.sv
rtl/peu_reset_select.sv
rtl/peu_revision.sv
rtl/peu_sram_256x128.sv
rtl/peu_sram_256x64.sv
rtl/peu_sync.sv
rtl/peu_unpack.sv

// memory models
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v

// testbench
tb/peu_tb.sv
