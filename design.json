{
  "top": "sge",
  "files": [
    "rtl/sge_bf16_multiply.sv",
    "rtl/sge_clock_gate.sv",
    "rtl/sge_fp32_add.sv",
    "rtl/sge_intersect.sv",
    "rtl/sge_intersect_column.sv",
    "rtl/sge_intersect_gather.sv",
    "rtl/sge_intersect_picker.sv",
    "rtl/sge_intersect_prepare.sv",
    "rtl/sge_intersect_select.sv",
    "rtl/sge_intersect_window.sv",
    "rtl/sge_lane.sv",
    "rtl/sge_leading_zeros.sv",
    "rtl/sge_loader.sv",
    "rtl/sge_meta_ram.sv",
    "rtl/sge_opbuf.sv",
    "rtl/sge_packer.sv",
    "rtl/sge_packer_fifo.sv",
    "rtl/sge_packer_half.sv",
    "rtl/sge_reset_sync.sv",
    "rtl/sge_ring.sv",
    "rtl/sge_sched.sv",
    "rtl/sge_sram_bank.sv",
    "rtl/sge_sync.sv",
    "rtl/sge_transpose.sv",
    "rtl/sge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sge_tb",
    "files": [
      "tb/sge_tb_arith.sv",
      "tb/sge_tb_stream_source.sv",
      "tb/sge_tb_scoreboard.sv",
      "tb/sge_tb_ring_master.sv",
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=2",
      "+test=stalls +seed=3",
      "+test=special +seed=4",
      "+test=errors +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=ring_config +seed=9",
      "+test=drift +seed=10",
      "+test=zero_sums +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sge_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
