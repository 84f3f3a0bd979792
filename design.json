{
 "top": "beguinet",
 "files": [
  "rtl/beguinet_pkg.sv",
  "rtl/array_cell.sv",
  "rtl/array_plane.sv",
  "rtl/array_sched.sv",
  "rtl/beguinet.sv",
  "rtl/beguinet_core.sv",
  "rtl/cdc_fifo.sv",
  "rtl/classifier.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/crossbar.sv",
  "rtl/ctx_store.sv",
  "rtl/droop_ctl.sv",
  "rtl/droop_monitor.sv",
  "rtl/egress.sv",
  "rtl/frame_buffer.sv",
  "rtl/fwd_table.sv",
  "rtl/ingress.sv",
  "rtl/mac_crc32.sv",
  "rtl/mac_port.sv",
  "rtl/mac_rx.sv",
  "rtl/mac_tx.sv",
  "rtl/offload_array.sv",
  "rtl/pad_in.sv",
  "rtl/pad_out.sv",
  "rtl/reg_bank.sv",
  "rtl/reset_sync.sv",
  "rtl/spi_slave.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_256x64.sv",
  "rtl/sync_2ff.sv",
  "rtl/tsu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 6.667,
   "target_ns": 6.667
  },
  {
   "port": "ref_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "spi_sck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "beguinet_tb",
  "files": [
   "views/droop_supply_pkg.sv",
   "tb/bench_pkg.sv",
   "tb/rmii_phy.sv",
   "tb/spi_host.sv",
   "tb/beguinet_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ptp",
   "+test=errors",
   "+test=lookup",
   "+test=buffer_full",
   "+test=spi",
   "+test=resets",
   "+test=retarget",
   "+test=time_wrap",
   "+test=mixed",
   "+test=array",
   "+test=corners"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/chip.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "droop_monitor"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/beguinet.sdc"
  ]
 },
 "goal": {
  "figure": "bench_forwarded_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}