// IEEE 1500 wrapper with the BYPASS and LOG_READ instructions.
// The 2-bit WIR selects between the one-bit bypass register and the 48-bit log register. A
// LOG_READ capture with a valid entry takes the oldest log entry and removes it from the log.
// wsp_so is a register that follows bit 0 of the register selected at each wrck edge.
module wrapper_1500 (
  input  logic        wrck,
  input  logic        rst_n,
  input  logic        data_rst_n,
  input  logic        wsp_select_wir,
  input  logic        wsp_capture_wr,
  input  logic        wsp_shift_wr,
  input  logic        wsp_update_wr,
  input  logic        wsp_si,
  output logic        wsp_so,
  input  logic        log_valid,
  input  logic [45:0] log_entry,
  input  logic        log_overflow,
  output logic        log_read
);

  localparam logic [1:0] LOG_READ = 2'd1;

  logic [1:0]  instruction;
  logic [1:0]  instruction_shift;
  logic [1:0]  instruction_shift_next;
  logic        bypass;
  logic        bypass_next;
  logic [47:0] log_register;
  logic [47:0] log_register_next;
  logic        log_selected;
  logic        log_capture;

  assign log_selected = instruction == LOG_READ;
  assign log_capture = !wsp_select_wir && wsp_capture_wr && log_selected;

  // Instruction register
  always_comb begin
    if (wsp_select_wir && wsp_capture_wr)
      instruction_shift_next = instruction;
    else if (wsp_select_wir && wsp_shift_wr)
      instruction_shift_next = {wsp_si, instruction_shift[1]};
    else
      instruction_shift_next = instruction_shift;
  end

  always_ff @(posedge wrck) begin
    if (!rst_n) begin
      instruction_shift <= 2'd0;
      instruction <= 2'd0;
    end else begin
      instruction_shift <= instruction_shift_next;
      if (wsp_select_wir && wsp_update_wr)
        instruction <= instruction_shift;
    end
  end

  // Bypass register
  always_comb begin
    if (!wsp_select_wir && wsp_capture_wr && !log_selected)
      bypass_next = 1'b0;
    else if (!wsp_select_wir && wsp_shift_wr && !log_selected)
      bypass_next = wsp_si;
    else
      bypass_next = bypass;
  end

  always_ff @(posedge wrck) begin
    if (!rst_n)
      bypass <= 1'b0;
    else
      bypass <= bypass_next;
  end

  // Log register: {entry valid, overflow, entry}
  always_comb begin
    if (!data_rst_n)
      log_register_next = '0;
    else if (log_capture)
      log_register_next = {log_valid, log_overflow, log_valid ? log_entry : 46'd0};
    else if (!wsp_select_wir && wsp_shift_wr && log_selected)
      log_register_next = {wsp_si, log_register[47:1]};
    else
      log_register_next = log_register;
  end

  always_ff @(posedge wrck)
    log_register <= log_register_next;

  assign log_read = data_rst_n && log_capture && log_valid;

  // Serial output
  always_ff @(posedge wrck) begin
    if (!rst_n)
      wsp_so <= 1'b0;
    else if (wsp_select_wir)
      wsp_so <= instruction_shift_next[0];
    else if (log_selected)
      wsp_so <= log_register_next[0];
    else
      wsp_so <= bypass_next;
  end

endmodule
