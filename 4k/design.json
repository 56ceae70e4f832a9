{
 "top": "millpond_shr_4k",
 "files": [
  "build/4k/src/rtl/millpond_pkg.sv",
  "build/4k/src/rtl/sram_256x128.sv",
  "build/4k/src/rtl/clock_gate.sv",
  "build/4k/src/rtl/sync_2ff.sv",
  "build/4k/src/rtl/reset_sync.sv",
  "build/4k/src/rtl/video_input.sv",
  "build/4k/src/rtl/envelope_loop.sv",
  "build/4k/src/rtl/line_store.sv",
  "build/4k/src/rtl/envelope.sv",
  "build/4k/src/rtl/coarse_store.sv",
  "build/4k/src/rtl/coarsest_store.sv",
  "build/4k/src/rtl/pyramid.sv",
  "build/4k/src/rtl/upsampler.sv",
  "build/4k/src/rtl/pixel_delay.sv",
  "build/4k/src/rtl/position.sv",
  "build/4k/src/rtl/curve_bank.sv",
  "build/4k/src/rtl/curves.sv",
  "build/4k/src/rtl/gain.sv",
  "build/4k/src/rtl/parameter_bank.sv",
  "build/4k/src/rtl/register_port.sv",
  "build/4k/src/rtl/millpond_shr.sv",
  "build/4k/src/rtl/millpond_shr_4k.sv"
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
   "build/4k/src/model/millpond_model_pkg.sv",
   "build/4k/src/tb/millpond_tb_pkg.sv",
   "build/4k/src/tb/millpond_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=edges",
   "+test=extremes",
   "+test=commit,block_id",
   "+test=pix_reset,cfg_reset",
   "+test=resets",
   "+test=raster,long_line",
   "+test=wide,tall",
   "+test=random +seed=3",
   "+test=random +seed=8",
   "+test=store_words",
   "+test=min_gap,mid_line_resets"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/4k/src/model/millpond_model_pkg.sv",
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
