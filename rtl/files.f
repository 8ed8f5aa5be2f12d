rtl/clock_gate.sv
rtl/reset_synchronizer.sv
rtl/bank_memory.sv
rtl/weight_memory.sv
rtl/weight_divider.sv
rtl/equalizer.sv
rtl/readout_buffer.sv
rtl/carrier_output.sv
rtl/link_output.sv
rtl/register_file.sv
rtl/twiddle_engine.sv
rtl/wide_butterfly.sv
rtl/narrow_butterfly.sv
rtl/radix_unit.sv
rtl/input_mapper.sv
rtl/bank_scheduler.sv
rtl/read_crossbar.sv
rtl/write_crossbar.sv
rtl/transform_control.sv
rtl/terrace_dft.sv
