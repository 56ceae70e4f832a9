{
 "top": "millpond_shr",
 "files": [
  "build/eco/src/rtl/millpond_pkg.sv",
  "build/eco/src/rtl/sram_256x128.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/sync_2ff.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/video_input.sv",
  "build/eco/src/rtl/envelope_loop.sv",
  "build/eco/src/rtl/line_store.sv",
  "build/eco/src/rtl/envelope.sv",
  "build/eco/src/rtl/coarse_store.sv",
  "build/eco/src/rtl/coarsest_store.sv",
  "build/eco/src/rtl/pyramid.sv",
  "build/eco/src/rtl/upsampler.sv",
  "build/eco/src/rtl/pixel_delay.sv",
  "build/eco/src/rtl/position.sv",
  "build/eco/src/rtl/curve_bank.sv",
  "build/eco/src/rtl/curves.sv",
  "build/eco/src/rtl/gain.sv",
  "build/eco/src/rtl/parameter_bank.sv",
  "build/eco/src/rtl/register_port.sv",
  "build/eco/src/rtl/millpond_shr.sv"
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
   "build/eco/src/model/millpond_model_pkg.sv",
   "build/eco/src/tb/millpond_tb_pkg.sv",
   "build/eco/src/tb/millpond_tb.sv"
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
   "+test=wide,tall",
   "+test=random +seed=3",
   "+test=random +seed=8",
   "+test=split_columns,split_lines,split_control"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco/src/model/millpond_model_pkg.sv",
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
