{
 "top": "millpond_shr",
 "files": [
  "build/chroma/src/rtl/millpond_pkg.sv",
  "build/chroma/src/rtl/sram_256x128.sv",
  "build/chroma/src/rtl/clock_gate.sv",
  "build/chroma/src/rtl/sync_2ff.sv",
  "build/chroma/src/rtl/reset_sync.sv",
  "build/chroma/src/rtl/video_input.sv",
  "build/chroma/src/rtl/envelope_loop.sv",
  "build/chroma/src/rtl/line_store.sv",
  "build/chroma/src/rtl/envelope.sv",
  "build/chroma/src/rtl/coarse_store.sv",
  "build/chroma/src/rtl/coarsest_store.sv",
  "build/chroma/src/rtl/pyramid.sv",
  "build/chroma/src/rtl/upsampler.sv",
  "build/chroma/src/rtl/pixel_delay.sv",
  "build/chroma/src/rtl/position.sv",
  "build/chroma/src/rtl/curve_bank.sv",
  "build/chroma/src/rtl/curves.sv",
  "build/chroma/src/rtl/gain.sv",
  "build/chroma/src/rtl/parameter_bank.sv",
  "build/chroma/src/rtl/register_port.sv",
  "build/chroma/src/rtl/millpond_shr.sv"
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
   "build/chroma/src/model/millpond_model_pkg.sv",
   "build/chroma/src/tb/millpond_tb_pkg.sv",
   "build/chroma/src/tb/millpond_tb.sv"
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
   "+test=chroma_bypass,chroma_disabled,chroma_pix_reset,chroma_cfg_reset,chroma_pending,chroma_readback,chroma_frames"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/chroma/src/model/millpond_model_pkg.sv",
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
