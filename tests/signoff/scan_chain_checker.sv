// One scan chain in shift mode: flush, a walking one, then a pseudo-random stream
module scan_chain_checker #(
  parameter int CHAIN    = 0,
  parameter int LENGTH   = 1,
  parameter bit INVERTED = 0,
  parameter int FLUSH    = 64,
  parameter int STREAM   = 64
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  int   cycle;
  int   measured_length;
  bit   measured_inverted;
  int   ones_seen;
  int   compared;
  logic [31:0] lfsr;
  bit   sent [FLUSH * 2 + STREAM];

  task automatic fail(string message);
    errors++;
    if (errors <= 5)
      $display("chain %0d, cycle %0d: %s", CHAIN, cycle, message);
  endtask

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    errors = 0;
    cycle = 0;
    measured_length = -1;
    ones_seen = 0;
    compared = 0;
    lfsr = 32'h1234_5678 ^ (CHAIN * 32'h9e37_79b9);
  end

  // Sample scan_out and drive scan_in half a period before each shift edge
  always @(negedge clock) begin
    if (!done) begin
      // Flush: zeros all the way through, then the chain's resting level gives its inversion
      if (cycle == FLUSH) begin
        if ($isunknown(scan_out))
          fail($sformatf("scan_out is %b after %0d zeros", scan_out, FLUSH));
        measured_inverted = scan_out;
      end

      // Walking one: its arrival gives the length, and it must come out exactly once
      if (cycle >= FLUSH && cycle < 2 * FLUSH) begin
        if ($isunknown(scan_out))
          fail($sformatf("scan_out is %b during the walking one", scan_out));
        else if (scan_out != measured_inverted) begin
          ones_seen++;
          if (ones_seen == 1)
            measured_length = cycle - FLUSH;
        end
      end

      // From the first bit through on: every bit out is the bit sent LENGTH shifts earlier, inverted
      // as traced
      if (cycle >= LENGTH) begin
        compared++;
        if (scan_out !== (sent[cycle - LENGTH] ^ INVERTED))
          fail($sformatf("scan_out %b, expected %b", scan_out, sent[cycle - LENGTH] ^ INVERTED));
      end

      if (cycle < FLUSH)
        sent[cycle] = 1'b0;
      else if (cycle < 2 * FLUSH)
        sent[cycle] = (cycle == FLUSH);
      else if (cycle < 2 * FLUSH + STREAM) begin
        sent[cycle] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end

      if (cycle == 2 * FLUSH + STREAM) begin
        // Always printed, whatever came before
        if (measured_length != LENGTH) begin
          errors++;
          $display("chain %0d: the walking one took %0d shifts, the netlist has %0d flops", CHAIN,
                   measured_length, LENGTH);
        end
        if (ones_seen != 1) begin
          errors++;
          $display("chain %0d: the walking one came out %0d times", CHAIN, ones_seen);
        end
        if (measured_inverted != INVERTED) begin
          errors++;
          $display("chain %0d: resting level %b, the netlist's inversion is %b", CHAIN, measured_inverted,
                   INVERTED);
        end
        $display("chain %0d: length %0d (netlist %0d), inverted %0d (netlist %0d), %0d bits compared, %0d errors",
                 CHAIN, measured_length, LENGTH, measured_inverted, INVERTED, compared, errors);
        done <= 1'b1;
      end else begin
        scan_in <= sent[cycle];
        cycle++;
      end
    end
  end

endmodule
