{
 "top": "greenockite",
 "files": [
  "rtl/ahb_regs.sv",
  "rtl/cdc_handshake.sv",
  "rtl/clock_gate.sv",
  "rtl/descrambler.sv",
  "rtl/greenockite.sv",
  "rtl/group_sequencer.sv",
  "rtl/ifft_butterfly.sv",
  "rtl/ifft_r4.sv",
  "rtl/ifft_transpose.sv",
  "rtl/ifft_twiddle_multiplier.sv",
  "rtl/macro_clock_gate.sv",
  "rtl/report_tx.sv",
  "rtl/reset_sync.sv",
  "rtl/search.sv",
  "rtl/search_average.sv",
  "rtl/search_divider.sv",
  "rtl/search_power.sv",
  "rtl/sequencer_derive.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_32x46.sv",
  "rtl/sync_cell.sv",
  "rtl/tone_buffer.sv",
  "rtl/tone_writer.sv",
  "rtl/zc_phase.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8138,
   "target_ns": 0.8138
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hrst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "greenockite_tb",
  "files": [
   "tb/greenockite_tb_pkg.sv",
   "tb/ahb_master.sv",
   "tb/tone_driver.sv",
   "tb/report_monitor.sv",
   "tb/reset_tracker.sv",
   "tb/greenockite_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases",
   "tests/cases_1_1",
   "tests/cases_2_1"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +case=tests/cases/workload.hex",
   "+test=combs +case=tests/cases/combs.hex",
   "+test=combs +case=tests/cases/combs.hex +seed=2 +tone_gap=20 +report_stall=30",
   "+test=table +case=tests/cases/table.hex",
   "+test=table +case=tests/cases/table.hex +seed=3 +tone_gap=10 +report_stall=85",
   "+test=sizes +case=tests/cases/sizes.hex",
   "+test=sizes +case=tests/cases/sizes.hex +seed=4 +tone_gap=20 +report_stall=30",
   "+test=edges +case=tests/cases/edges.hex",
   "+test=edges +case=tests/cases/edges.hex +seed=5 +tone_gap=30 +report_stall=50",
   "+test=overdrive +case=tests/cases/overdrive.hex +seed=6 +tone_gap=15 +report_stall=40",
   "+test=ahb +case=tests/cases_1_1/overflow.hex",
   "+test=resets +case=tests/cases_2_1/set_and_wait.hex"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/greenockite_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeram_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_group_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}