{
  "top": "gusli_cal",
  "files": [
    "rtl/gusli_pkg.sv",
    "rtl/analysis.sv",
    "rtl/apb_regs.sv",
    "rtl/butterfly.sv",
    "rtl/capture.sv",
    "rtl/capture_fifo.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_join.sv",
    "rtl/clock_monitor.sv",
    "rtl/clock_select2.sv",
    "rtl/fft_control.sv",
    "rtl/fft_lane.sv",
    "rtl/frame_counter.sv",
    "rtl/gusli_cal.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/sequencer_arbiter.sv",
    "rtl/sequencer_control.sv",
    "rtl/sequencer_datapath.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/stepper.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_safe",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_cap",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gusli_cal_tb",
    "files": [
      "tb/clock_source.sv",
      "tb/apb_driver.sv",
      "tb/rf_loopback.sv",
      "tb/rf_monitor.sv",
      "tb/gusli_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clock_switch",
      "+test=fast_loss",
      "+test=reset_alone",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=apb_errors",
      "+test=fullscale",
      "+test=capture_fault",
      "+test=failing",
      "+test=halt_load",
      "+test=datapath"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gusli_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Processor module design, section 3.1"
    ]
  }
}
