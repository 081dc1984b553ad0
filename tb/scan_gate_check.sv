module scan_gate_check (
  input logic CLK,
  input logic SE,
  input logic GCLK
);

  bit started = 1'b0;
  bit passed_edge = 1'b0;
  bit seen_closed = 1'b0;

  initial begin
    $display("scan_gate_check: bound to %m");
  end

  // Bound into every clock gate cell. The testbench shifts for its whole run, so a gated edge must follow every
  // clock edge. Each clock edge judges the cycle before it, so no delay is needed after the edge.
  always @(posedge GCLK) begin
    passed_edge = 1'b1;
  end

  always @(posedge CLK) begin
    if (started && !passed_edge && !seen_closed) begin
      seen_closed = 1'b1;
      $display("scan_gate_check: %m closed in shift (SE %b) at %0t ps", SE, $time);
    end
    started = 1'b1;
    passed_edge = 1'b0;
  end

endmodule
