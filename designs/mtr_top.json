{
 "top": "mtr_top",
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
  "rtl/peer/tx_serializer.sv",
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
  "rtl/top/register_file.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "fab_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "peer0_rx_fwd",
   "period_ns": 1.882,
   "target_ns": 1.882
  },
  {
   "port": "peer1_rx_fwd",
   "period_ns": 1.882,
   "target_ns": 1.882
  },
  {
   "port": "peer2_rx_fwd",
   "period_ns": 1.882,
   "target_ns": 1.882
  },
  {
   "port": "peer3_rx_fwd",
   "period_ns": 1.882,
   "target_ns": 1.882
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mtr_tb",
  "files": [
   "tb/models/fakeram_256x64.sv",
   "tb/models/fakeram_256x128.sv",
   "tb/mtr_model.sv",
   "tb/mtr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=resets +seed=1",
   "+test=minimum +seed=2",
   "+test=training +seed=3",
   "+test=frames +seed=4",
   "+test=review +seed=5",
   "+test=poweron +seed=6",
   "+test=skew +seed=7",
   "+test=early +seed=8",
   "+test=banks +seed=9",
   "+test=shift +seed=10",
   "+test=lastcycle,overlap,halfrange,nearhalf,inflight +seed=11"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/mtr_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "mtr_peer"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/synth/mtr_top.mk",
  "sdc": [
   "constraints/mtr_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_debits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}