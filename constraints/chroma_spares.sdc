# The CHROMA_BYPASS shadow is a spare flop of the base and keeps its spare name, so the shadows' crossing
# bound and hold exception, which find the shadows by name, are given to its D here.
set bypass_shadow [get_pins spare_14_pix_flop/D]
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks cfg_clk] -to $bypass_shadow
set_false_path -hold -from [get_clocks cfg_clk] -to $bypass_shadow
