{
 "top": "mtr_peer",
 "files": [
  "rtl/common/clock_mux.sv",
  "rtl/common/reset_synchronizer.sv",
  "rtl/common/sram_256x128.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/common/synchronizer.sv",
  "rtl/peer/crc32_flit.sv",
  "rtl/peer/delta_buffer.sv",
  "rtl/peer/mtr_peer.sv",
  "rtl/peer/peer_registers.sv",
  "rtl/peer/prbs_checker.sv",
  "rtl/peer/prbs_generator.sv",
  "rtl/peer/rx_capture.sv",
  "rtl/peer/rx_fifo.sv",
  "rtl/peer/rx_framer.sv",
  "rtl/peer/tx_fifo.sv",
  "rtl/peer/tx_framer.sv",
  "rtl/peer/tx_serializer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "rx_fwd",
   "period_ns": 1.882,
   "target_ns": 1.882
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "mtr_tb",
  "files": [
   "rtl/top/ahb_slave.sv",
   "rtl/top/bank_array.sv",
   "rtl/top/bank_router.sv",
   "rtl/top/bank_write_buffer.sv",
   "rtl/top/bucket_bank.sv",
   "rtl/top/clock_reset.sv",
   "rtl/top/debit_ingress.sv",
   "rtl/top/epoch_sequencer.sv",
   "rtl/top/merge_array.sv",
   "rtl/top/merge_queue.sv",
   "rtl/top/mtr_top.sv",
   "rtl/top/peer_boundary.sv",
   "rtl/top/register_bridge.sv",
   "rtl/top/register_file.sv",
   "tb/models/fakeram_256x64.sv",
   "tb/models/fakeram_256x128.sv",
   "tb/mtr_model.sv",
   "tb/mtr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_peer0",
  "plusargs": [
   "+test=workload",
   "+test=resets +seed=1",
   "+test=minimum +seed=2",
   "+test=training +seed=3",
   "+test=frames +seed=4",
   "+test=review +seed=5",
   "+test=poweron +seed=6",
   "+test=skew +seed=7",
   "+test=overlap +seed=12",
   "+test=halfrange +seed=13"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/mtr_model.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/synth/mtr_peer.mk",
  "sdc": [
   "constraints/mtr_peer_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_flits_per_fwd_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}