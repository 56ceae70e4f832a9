rtl/millpond_pkg.sv
rtl/sram_256x128.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/video_input.sv
rtl/envelope_loop.sv
rtl/line_store.sv
rtl/envelope.sv
rtl/coarse_store.sv
rtl/coarsest_store.sv
rtl/pyramid.sv
rtl/upsampler.sv
rtl/pixel_delay.sv
rtl/position.sv
rtl/curve_bank.sv
rtl/curves.sv
rtl/gain.sv
rtl/parameter_bank.sv
rtl/register_port.sv
rtl/millpond_shr.sv
