{
 "top": "wbs_top",
 "files": [
  "rtl/wbs_pkg.sv",
  "rtl/wbs_regmap_pkg.sv",
  "rtl/wbs_buffer.sv",
  "rtl/wbs_channel.sv",
  "rtl/wbs_clock_gate.sv",
  "rtl/wbs_clock_mux.sv",
  "rtl/wbs_clocking.sv",
  "rtl/wbs_control.sv",
  "rtl/wbs_cross_fifo.sv",
  "rtl/wbs_crossing.sv",
  "rtl/wbs_desc_table.sv",
  "rtl/wbs_drain.sv",
  "rtl/wbs_fifo_reset.sv",
  "rtl/wbs_intake.sv",
  "rtl/wbs_link.sv",
  "rtl/wbs_lookup.sv",
  "rtl/wbs_snapshot.sv",
  "rtl/wbs_lookup_pair.sv",
  "rtl/wbs_rate_ctrl.sv",
  "rtl/wbs_regfile.sv",
  "rtl/wbs_reset_sync.sv",
  "rtl/wbs_scheduler.sv",
  "rtl/wbs_skid.sv",
  "rtl/wbs_sram.sv",
  "rtl/wbs_status_cross.sv",
  "rtl/wbs_sync.sv",
  "rtl/wbs_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "cache_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch_clk0",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ch_clk1",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ch_clk2",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ch_clk3",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "cache_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ch_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "ch_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "ch_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "ch_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "wbs_tb",
  "files": [
   "tb/wbs_ref_model.sv",
   "tb/wbs_apb_master.sv",
   "tb/wbs_intake_port.sv",
   "tb/wbs_link_controller.sv",
   "tb/wbs_lookup_port.sv",
   "tb/wbs_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=lookup_races",
   "+test=merge_issue",
   "+test=reset_cache",
   "+test=reset_channel",
   "+test=reset_apb",
   "+test=credits",
   "+test=bank_pending",
   "+test=apb_regs",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/wbs_ref_model.sv",
 "macros": [
  "fakeregfile_64x64",
  "wbs_channel"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/wbs_top/setup.tcl",
  "sdc": [
   "constraints/wbs_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_intake_lines_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}