{
  "top": "msch",
  "files": [
    "rtl/msch_pkg.sv",
    "rtl/msch.sv",
    "rtl/msch_apb_bridge.sv",
    "rtl/msch_arbiter.sv",
    "rtl/msch_axi_port.sv",
    "rtl/msch_bank_tracker.sv",
    "rtl/msch_clock_gate.sv",
    "rtl/msch_clock_mux.sv",
    "rtl/msch_clocks.sv",
    "rtl/msch_cmd_queue.sv",
    "rtl/msch_dfi_gearbox.sv",
    "rtl/msch_phase_copy.sv",
    "rtl/msch_read_buffer.sv",
    "rtl/msch_registers.sv",
    "rtl/msch_sram_256x32.sv",
    "rtl/msch_sram_512x32.sv",
    "rtl/msch_synchronizer.sv",
    "rtl/msch_window.sv",
    "rtl/msch_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mem",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "msch_tb",
    "files": [
      "tb/msch_tb_pkg.sv",
      "tb/msch_model.sv",
      "tb/msch_axi_master.sv",
      "tb/msch_apb_master.sv",
      "tb/msch_dfi_phy.sv",
      "tb/msch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=read_latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=init_gate",
      "+test=refresh_hits",
      "+test=fill_direction",
      "+test=copy_16k",
      "+test=age_limit",
      "+test=reset_pulses",
      "+test=apb_resets",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/msch_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
