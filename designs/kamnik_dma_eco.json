{
  "top": "kamnik_dma",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/channel/burst_timer.sv",
    "build/eco/src/rtl/channel/command_receiver.sv",
    "build/eco/src/rtl/channel/event_registers.sv",
    "build/eco/src/rtl/channel/kamnik_channel.sv",
    "build/eco/src/rtl/channel/open_row_table.sv",
    "build/eco/src/rtl/channel/operand_stream.sv",
    "build/eco/src/rtl/channel/read_path.sv",
    "build/eco/src/rtl/channel/result_stream.sv",
    "build/eco/src/rtl/channel/rs_decoder.sv",
    "build/eco/src/rtl/channel/rs_encoder.sv",
    "build/eco/src/rtl/channel/shift_fifo.sv",
    "build/eco/src/rtl/channel/staging_buffers.sv",
    "build/eco/src/rtl/channel/staging_ram.sv",
    "build/eco/src/rtl/channel/write_path.sv",
    "build/eco/src/rtl/top/bank_timers.sv",
    "build/eco/src/rtl/top/command_scheduler.sv",
    "build/eco/src/rtl/top/config_registers.sv",
    "build/eco/src/rtl/top/countdown_timer.sv",
    "build/eco/src/rtl/top/descriptor_queue.sv",
    "build/eco/src/rtl/top/descriptor_ram.sv",
    "build/eco/src/rtl/top/error_collector.sv",
    "build/eco/src/rtl/top/error_log.sv",
    "build/eco/src/rtl/top/error_log_ram.sv",
    "build/eco/src/rtl/top/group_queue.sv",
    "build/eco/src/rtl/top/group_exclusion.sv",
    "build/eco/src/rtl/top/host_control.sv",
    "build/eco/src/rtl/top/job_engine.sv",
    "build/eco/src/rtl/top/kamnik_dma.sv",
    "build/eco/src/rtl/top/port_booking.sv",
    "build/eco/src/rtl/top/reservation_queue.sv",
    "build/eco/src/rtl/top/reset_control.sv",
    "build/eco/src/rtl/top/slot_tracker.sv",
    "build/eco/src/rtl/top/wrapper_1500.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/eco/src/tb/cells/ICGx1_ASAP7_75t_L.sv",
      "build/eco/src/tb/kamnik_bench_pkg.sv",
      "build/eco/src/tb/config_tracker.sv",
      "build/eco/src/tb/dram_model.sv",
      "build/eco/src/tb/stream_checker.sv",
      "build/eco/src/tb/trace_checker.sv",
      "build/eco/src/tb/wsp_driver.sv",
      "build/eco/src/tb/error_log_checker.sv",
      "build/eco/src/tb/model_checker.sv",
      "build/eco/src/tb/exclusion_monitor.sv",
      "build/eco/src/tb/retirement_checker.sv",
      "build/eco/src/tb/kamnik_dma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_exclusion"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=host,exclude",
      "+test=errors,exclude_partitions",
      "+test=backpressure,exclude_overflow",
      "+test=inplace",
      "+test=disable",
      "+test=core_reset",
      "+test=wrck_reset,exclude_resets",
      "+test=both_resets,exclude_each",
      "+test=collisions,exclude_meetings",
      "+test=config_short",
      "+test=error_log"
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
    "config": "flow/eco.mk",
    "sdc": [
      "constraints/kamnik_dma_func.sdc"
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
