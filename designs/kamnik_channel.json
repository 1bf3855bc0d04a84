{
  "top": "kamnik_channel",
  "files": [
    "rtl/common/clock_gate.sv",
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
    "rtl/channel/write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/kamnik_channel_settings.tcl",
    "sdc": [
      "constraints/kamnik_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
