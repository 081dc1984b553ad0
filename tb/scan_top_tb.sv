module scan_top_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int SHIFT_HALF_PS = 2000;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic         s_act_ready;
  logic         s_grad_ready;
  logic         m_res_valid;
  logic [127:0] m_res_data;
  logic         m_res_last;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // both clocks run at the shift period, so every chain moves one bit per edge
  wge_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_act_valid   (1'b0),
    .s_act_ready   (s_act_ready),
    .s_act_data    ('0),
    .s_grad_valid  (1'b0),
    .s_grad_ready  (s_grad_ready),
    .s_grad_data   ('0),
    .m_res_valid   (m_res_valid),
    .m_res_ready   (1'b0),
    .m_res_data    (m_res_data),
    .m_res_last    (m_res_last),
    .s_axi_aclk    (clk),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
