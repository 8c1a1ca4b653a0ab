{
  "top": "autoharp_sbc",
  "files": [
    "rtl/autoharp_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/lockstep_compare.sv",
    "rtl/core_port.sv",
    "rtl/request_phase.sv",
    "rtl/ordering_queue.sv",
    "rtl/writeback_queue.sv",
    "rtl/tag_bank.sv",
    "rtl/snoop_combine.sv",
    "rtl/line_buffer.sv",
    "rtl/data_phase.sv",
    "rtl/memory_port.sv",
    "rtl/config_decoder.sv",
    "rtl/autoharp_sbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bus",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_mem",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_bus_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_autoharp",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/ref_model.sv",
      "tb/tb_agents.sv",
      "tb/tb_autoharp.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=coherence",
      "+test=retry",
      "+test=writes",
      "+test=config",
      "+test=lockstep",
      "+test=ecc",
      "+test=reset_bus",
      "+test=reset_mem",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
