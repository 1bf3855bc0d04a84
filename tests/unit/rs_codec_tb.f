tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/common/clock_gate.sv
rtl/channel/rs_encoder.sv
rtl/channel/rs_decoder.sv
tests/unit/rs_codec_tb.sv
