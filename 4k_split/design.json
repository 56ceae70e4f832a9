{
 "top": "millpond_shr_4k",
 "files": [
  "build/4k_split/src/rtl/millpond_pkg.sv",
  "build/4k_split/src/rtl/sram_256x128.sv",
  "build/4k_split/src/rtl/clock_gate.sv",
  "build/4k_split/src/rtl/sync_2ff.sv",
  "build/4k_split/src/rtl/reset_sync.sv",
  "build/4k_split/src/rtl/video_input.sv",
  "build/4k_split/src/rtl/envelope_loop.sv",
  "build/4k_split/src/rtl/line_store.sv",
  "build/4k_split/src/rtl/envelope.sv",
  "build/4k_split/src/rtl/coarse_store.sv",
  "build/4k_split/src/rtl/coarsest_store.sv",
  "build/4k_split/src/rtl/pyramid.sv",
  "build/4k_split/src/rtl/upsampler.sv",
  "build/4k_split/src/rtl/pixel_delay.sv",
  "build/4k_split/src/rtl/position.sv",
  "build/4k_split/src/rtl/curve_bank.sv",
  "build/4k_split/src/rtl/curves.sv",
  "build/4k_split/src/rtl/gain.sv",
  "build/4k_split/src/rtl/parameter_bank.sv",
  "build/4k_split/src/rtl/register_port.sv",
  "build/4k_split/src/rtl/millpond_shr.sv",
  "build/4k_split/src/rtl/millpond_shr_4k.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "pix_clk",
   "period_ns": 0.8417,
   "target_ns": 0.8417
  },
  {
   "port": "cfg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "pix_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "millpond_tb",
  "files": [
   "build/4k_split/src/model/millpond_model_pkg.sv",
   "build/4k_split/src/tb/millpond_tb_pkg.sv",
   "build/4k_split/src/tb/millpond_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=edges",
   "+test=extremes",
   "+test=commit,block_id,split_readback",
   "+test=pix_reset,cfg_reset,split_resets",
   "+test=resets",
   "+test=raster,long_line",
   "+test=wide,tall,split_small",
   "+test=random +seed=3",
   "+test=random +seed=8",
   "+test=store_words,split_workload,split_columns",
   "+test=min_gap,mid_line_resets,split_lines,split_control"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/4k_split/src/model/millpond_model_pkg.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/func.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pixels_per_clock",
  "claimed": 2.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
