{
 "top": "lubin_nlec",
 "files": [
  "rtl/lubin_tables_pkg.sv",
  "rtl/lubin_front_pkg.sv",
  "rtl/lubin_kernel_pkg.sv",
  "rtl/lubin_sync.sv",
  "rtl/lubin_reset_sync.sv",
  "rtl/lubin_clock_gate.sv",
  "rtl/lubin_hist_ram.sv",
  "rtl/lubin_tp_ram.sv",
  "rtl/lubin_frame.sv",
  "rtl/lubin_basis.sv",
  "rtl/lubin_analysis.sv",
  "rtl/lubin_fft_butterfly.sv",
  "rtl/lubin_fft.sv",
  "rtl/lubin_front.sv",
  "rtl/lubin_history.sv",
  "rtl/lubin_regfile.sv",
  "rtl/lubin_lane.sv",
  "rtl/lubin_weights.sv",
  "rtl/lubin_step.sv",
  "rtl/lubin_sched.sv",
  "rtl/lubin_error.sv",
  "rtl/lubin_kernel.sv",
  "rtl/lubin_synthesis_clip.sv",
  "rtl/lubin_synthesis_butterfly.sv",
  "rtl/lubin_synthesis_idft.sv",
  "rtl/lubin_synthesis_lane.sv",
  "rtl/lubin_synthesis.sv",
  "rtl/lubin_config.sv",
  "rtl/lubin_bridge.sv",
  "rtl/lubin_apb.sv",
  "rtl/lubin_nlec.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lubin_nlec_tb",
  "files": [
   "tb/lubin_nlec_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=strobes",
   "+test=resync",
   "+test=bulkdelay",
   "+test=config",
   "+test=quiet",
   "+test=saturate",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=bridge",
   "+test=phase",
   "+test=registers"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/lubin_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
