{
 "top": "greenockite",
 "files": [
  "build/eco/src/rtl/ahb_regs.sv",
  "build/eco/src/rtl/cdc_handshake.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/descrambler.sv",
  "build/eco/src/rtl/greenockite.sv",
  "build/eco/src/rtl/group_sequencer.sv",
  "build/eco/src/rtl/ifft_butterfly.sv",
  "build/eco/src/rtl/ifft_r4.sv",
  "build/eco/src/rtl/ifft_transpose.sv",
  "build/eco/src/rtl/ifft_twiddle_multiplier.sv",
  "build/eco/src/rtl/macro_clock_gate.sv",
  "build/eco/src/rtl/report_tx.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/search.sv",
  "build/eco/src/rtl/search_average.sv",
  "build/eco/src/rtl/search_divider.sv",
  "build/eco/src/rtl/search_power.sv",
  "build/eco/src/rtl/sequencer_derive.sv",
  "build/eco/src/rtl/sram_256x128.sv",
  "build/eco/src/rtl/sram_256x32.sv",
  "build/eco/src/rtl/sram_32x46.sv",
  "build/eco/src/rtl/sync_cell.sv",
  "build/eco/src/rtl/tone_buffer.sv",
  "build/eco/src/rtl/tone_writer.sv",
  "build/eco/src/rtl/zc_phase.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9042,
   "target_ns": 0.9042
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
   "build/eco/src/tb/greenockite_tb_pkg.sv",
   "build/eco/src/tb/ahb_master.sv",
   "build/eco/src/tb/tone_driver.sv",
   "build/eco/src/tb/report_monitor.sv",
   "build/eco/src/tb/reset_tracker.sv",
   "build/eco/src/tb/greenockite_tb.sv"
  ],
  "inc": [
   "build/eco/src/tb"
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
