{
  "top": "gusli_cal",
  "files": [
    "build/eco/rtl/gusli_pkg.sv",
    "build/eco/rtl/analysis.sv",
    "build/eco/rtl/apb_regs.sv",
    "build/eco/rtl/butterfly.sv",
    "build/eco/rtl/capture.sv",
    "build/eco/rtl/capture_fifo.sv",
    "build/eco/rtl/clock_control.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/clock_join.sv",
    "build/eco/rtl/clock_monitor.sv",
    "build/eco/rtl/clock_select2.sv",
    "build/eco/rtl/fft_control.sv",
    "build/eco/rtl/fft_lane.sv",
    "build/eco/rtl/frame_counter.sv",
    "build/eco/rtl/gusli_cal.sv",
    "build/eco/rtl/register_file.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sequencer.sv",
    "build/eco/rtl/sequencer_arbiter.sv",
    "build/eco/rtl/sequencer_control.sv",
    "build/eco/rtl/sequencer_datapath.sv",
    "build/eco/rtl/sram_128x64.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/stepper.sv",
    "build/eco/rtl/sync_2ff.sv"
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
      "build/eco/tb/clock_source.sv",
      "build/eco/tb/apb_driver.sv",
      "build/eco/tb/rf_loopback.sv",
      "build/eco/tb/rf_monitor.sv",
      "build/eco/tb/gusli_cal_tb.sv"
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
