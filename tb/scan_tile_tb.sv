module scan_tile_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam int SHIFT_HALF_PS = 2000;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [127:0]      psum_out;
  logic              psum_out_valid;

  wge_tile dut (
    .psum_in        ('0),
    .psum_in_valid  (1'b1),
    .scan_in        (scan_in),
    .psum_out       (psum_out),
    .psum_out_valid (psum_out_valid),
    .scan_out       (scan_out),
    .clk            (clk),
    .rst_n          (1'b1),
    .adv            (1'b0),
    .scan_en        (1'b1),
    .act_word       ('0),
    .act_load       (1'b0),
    .act_first      (1'b0),
    .act_valid      (1'b0),
    .grad_data      ('0),
    .grad_addr      ('0),
    .grad_we        (1'b0)
  );

  scan_shift_check #(
    .CHAINS (CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(SHIFT_HALF_PS);
      clk = ~clk;
    end
  end

  initial begin
    bit passed;

    wait (u_check.done);
    passed = u_check.judge_all();
    if (passed) begin
      $display("SCAN_SIM PASS");
    end else begin
      $display("SCAN_SIM FAIL");
    end
    $finish;
  end

endmodule
