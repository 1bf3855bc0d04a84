{
  "top": "kamnik_dma",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/channel/burst_timer.sv",
    "rtl/channel/command_receiver.sv",
    "rtl/channel/event_registers.sv",
    "rtl/channel/kamnik_channel.sv",
    "rtl/channel/open_row_table.sv",
    "rtl/channel/operand_stream.sv",
    "rtl/channel/read_path.sv",
    "rtl/channel/result_stream.sv",
    "rtl/channel/rs_decoder.sv",
    "rtl/channel/rs_encoder.sv",
    "rtl/channel/shift_fifo.sv",
    "rtl/channel/staging_buffers.sv",
    "rtl/channel/staging_ram.sv",
    "rtl/channel/write_path.sv",
    "rtl/top/bank_timers.sv",
    "rtl/top/command_scheduler.sv",
    "rtl/top/config_registers.sv",
    "rtl/top/countdown_timer.sv",
    "rtl/top/descriptor_queue.sv",
    "rtl/top/descriptor_ram.sv",
    "rtl/top/error_collector.sv",
    "rtl/top/error_log.sv",
    "rtl/top/error_log_ram.sv",
    "rtl/top/group_queue.sv",
    "rtl/top/host_control.sv",
    "rtl/top/job_engine.sv",
    "rtl/top/kamnik_dma.sv",
    "rtl/top/port_booking.sv",
    "rtl/top/reservation_queue.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/slot_tracker.sv",
    "rtl/top/wrapper_1500.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "wrck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "wrstn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kamnik_dma_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/kamnik_bench_pkg.sv",
      "tb/config_tracker.sv",
      "tb/dram_model.sv",
      "tb/stream_checker.sv",
      "tb/trace_checker.sv",
      "tb/wsp_driver.sv",
      "tb/error_log_checker.sv",
      "tb/model_checker.sv",
      "tb/kamnik_dma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=host +period_ns=1.25",
      "+test=errors +period_ns=1.25",
      "+test=backpressure +period_ns=1.25",
      "+test=inplace +period_ns=1.25",
      "+test=disable +period_ns=1.25",
      "+test=core_reset +period_ns=1.25",
      "+test=wrck_reset +period_ns=1.25",
      "+test=both_resets +period_ns=1.25",
      "+test=collisions +period_ns=1.25",
      "+test=config_short +period_ns=1.25",
      "+test=error_log +period_ns=1.25"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kamnik_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeram7_64x256",
    "kamnik_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/kamnik_dma_1ghz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
