// Configuration registers, written by packets from the ingress register
module config_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic [7:0]  cfg_trcd,
  output logic [7:0]  cfg_trp,
  output logic [7:0]  cfg_tras,
  output logic [7:0]  cfg_trc,
  output logic [7:0]  cfg_trrd,
  output logic [7:0]  cfg_tccd_s,
  output logic [7:0]  cfg_tccd_l,
  output logic [7:0]  cfg_twr,
  output logic [7:0]  cfg_trtp,
  output logic [4:0]  cfg_read_latency,
  output logic [4:0]  cfg_write_latency,
  output logic [9:0]  cfg_trfc,
  output logic [3:0]  cfg_group_enable,
  output logic [3:0]  cfg_buffer_split,
  output logic        clear_counters,
  output logic        clear_overflow
);

  localparam logic [7:0] TIMING0 = 8'h01;
  localparam logic [7:0] TIMING1 = 8'h02;
  localparam logic [7:0] TIMING2 = 8'h03;
  localparam logic [7:0] TIMING3 = 8'h04;
  localparam logic [7:0] GROUP_ENABLE = 8'h05;
  localparam logic [7:0] BUFFER_SPLIT = 8'h06;
  localparam logic [7:0] ERROR_CLEAR = 8'h07;

  logic write_timing0;
  logic write_timing1;
  logic write_timing2;
  logic write_timing3;
  logic timing0_clk;
  logic timing1_clk;
  logic timing2_clk;
  logic timing3_clk;

  // Address decode
  assign write_timing0 = write_valid && write_address == TIMING0;
  assign write_timing1 = write_valid && write_address == TIMING1;
  assign write_timing2 = write_valid && write_address == TIMING2;
  assign write_timing3 = write_valid && write_address == TIMING3;

  // Timing registers
  // They change only at start-up, so each sits behind a clock gate that also opens in reset.
  clock_gate u_timing0_gate (
    .clk        (clk),
    .enable     (write_timing0 || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (timing0_clk)
  );

  always_ff @(posedge timing0_clk) begin
    if (!rst_n) begin
      cfg_trcd <= 8'd8;
      cfg_trp <= 8'd8;
      cfg_tras <= 8'd24;
      cfg_trc <= 8'd32;
    end else begin
      cfg_trcd <= write_data[7:0];
      cfg_trp <= write_data[15:8];
      cfg_tras <= write_data[23:16];
      cfg_trc <= write_data[31:24];
    end
  end

  clock_gate u_timing1_gate (
    .clk        (clk),
    .enable     (write_timing1 || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (timing1_clk)
  );

  always_ff @(posedge timing1_clk) begin
    if (!rst_n) begin
      cfg_trrd <= 8'd2;
      cfg_tccd_s <= 8'd4;
      cfg_tccd_l <= 8'd4;
      cfg_twr <= 8'd8;
    end else begin
      cfg_trrd <= write_data[7:0];
      cfg_tccd_s <= write_data[15:8];
      cfg_tccd_l <= write_data[23:16];
      cfg_twr <= write_data[31:24];
    end
  end

  clock_gate u_timing2_gate (
    .clk        (clk),
    .enable     (write_timing2 || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (timing2_clk)
  );

  always_ff @(posedge timing2_clk) begin
    if (!rst_n) begin
      cfg_trtp <= 8'd4;
      cfg_read_latency <= 5'd16;
      cfg_write_latency <= 5'd8;
    end else begin
      cfg_trtp <= write_data[7:0];
      cfg_read_latency <= write_data[12:8];
      cfg_write_latency <= write_data[20:16];
    end
  end

  clock_gate u_timing3_gate (
    .clk        (clk),
    .enable     (write_timing3 || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (timing3_clk)
  );

  always_ff @(posedge timing3_clk) begin
    if (!rst_n)
      cfg_trfc <= 10'd104;
    else
      cfg_trfc <= write_data[9:0];
  end

  // Group enable and buffer split
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_group_enable <= 4'hf;
      cfg_buffer_split <= 4'h0;
    end else begin
      if (write_valid && write_address == GROUP_ENABLE)
        cfg_group_enable <= write_data[3:0];
      if (write_valid && write_address == BUFFER_SPLIT)
        cfg_buffer_split <= write_data[3:0];
    end
  end

  // Error clears act at the end of this cycle, like a register write
  assign clear_counters = write_valid && write_address == ERROR_CLEAR && write_data[0];
  assign clear_overflow = write_valid && write_address == ERROR_CLEAR && write_data[1];

endmodule
