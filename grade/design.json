{
 "top": "millpond_shr",
 "files": [
  "rtl/millpond_pkg.sv",
  "rtl/sram_256x128.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/video_input.sv",
  "rtl/envelope_loop.sv",
  "rtl/line_store.sv",
  "rtl/envelope.sv",
  "rtl/coarse_store.sv",
  "rtl/coarsest_store.sv",
  "rtl/pyramid.sv",
  "rtl/upsampler.sv",
  "rtl/pixel_delay.sv",
  "rtl/position.sv",
  "rtl/curve_bank.sv",
  "rtl/curves.sv",
  "rtl/gain.sv",
  "rtl/parameter_bank.sv",
  "rtl/register_port.sv",
  "rtl/millpond_shr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "pix_clk",
   "period_ns": 0.8,
   "target_ns": 0.8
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
   "model/millpond_model_pkg.sv",
   "tb/millpond_tb_pkg.sv",
   "tb/millpond_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=edges",
   "+test=extremes",
   "+test=commit",
   "+test=pix_reset",
   "+test=cfg_reset",
   "+test=resets",
   "+test=raster",
   "+test=wide",
   "+test=tall",
   "+test=random +seed=3",
   "+test=random +seed=8"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/millpond_model_pkg.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/func_1250.sdc",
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