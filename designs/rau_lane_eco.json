{
  "top": "rau_lane",
  "files": [
    "build/eco/rtl/rau_clock_gate.v",
    "build/eco/rtl/rau_sram_256x64.v",
    "build/eco/rtl/rau_fp64_add_lzc.v",
    "build/eco/rtl/rau_fp64_add.v",
    "build/eco/rtl/rau_lane_decode.v",
    "build/eco/rtl/rau_lane_adder.v",
    "build/eco/rtl/rau_lane_alu.v",
    "build/eco/rtl/rau_lane_issue.v",
    "build/eco/rtl/rau_lane_table.v",
    "build/eco/rtl/rau_lane_result.v",
    "build/eco/rtl/rau_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rau_tb",
    "files": [
      "build/eco/rtl/rau_sram_256x128.v",
      "build/eco/rtl/rau_sram_256x32.v",
      "build/eco/rtl/rau_regfile_128x64.v",
      "build/eco/rtl/rau_seq_arrival.v",
      "build/eco/rtl/rau_seq_slot_row.v",
      "build/eco/rtl/rau_seq_slots.v",
      "build/eco/rtl/rau_seq_history.v",
      "build/eco/rtl/rau_seq_dispatch.v",
      "build/eco/rtl/rau_seq.v",
      "build/eco/rtl/rau_top_west.v",
      "build/eco/rtl/rau_top_result_queue.v",
      "build/eco/rtl/rau_top_east.v",
      "build/eco/rtl/rau.v",
      "build/eco/tb/rau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_word",
      "+test=reorder",
      "+test=history",
      "+test=overtake",
      "+test=reset",
      "+test=config",
      "+test=opcodes",
      "+test=bursts",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rau_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rau_lane.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
