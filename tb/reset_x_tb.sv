module reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF_PS = 444;
  localparam int IDLE_CYCLES = 40;
  localparam int WATCHDOG_CYCLES = 2000;

  // ports
  logic         clk;
  logic         rst_n;
  logic         s_act_valid;
  logic         s_act_ready;
  logic [255:0] s_act_data;
  logic         s_grad_valid;
  logic         s_grad_ready;
  logic [63:0]  s_grad_data;
  logic         m_res_valid;
  logic         m_res_ready;
  logic [127:0] m_res_data;
  logic         m_res_last;
  logic         s_axi_aclk;
  logic         s_axi_aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  wge_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_act_valid   (s_act_valid),
    .s_act_ready   (s_act_ready),
    .s_act_data    (s_act_data),
    .s_grad_valid  (s_grad_valid),
    .s_grad_ready  (s_grad_ready),
    .s_grad_data   (s_grad_data),
    .m_res_valid   (m_res_valid),
    .m_res_ready   (m_res_ready),
    .m_res_data    (m_res_data),
    .m_res_last    (m_res_last),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  // s_axi_aclk toggles in the same process as clk, so both rise in one time step
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(CLK_HALF_PS);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(CLK_HALF_PS);
      clk = 1'b0;
    end
  end

  // tile valids
  // Names as both the elaborated RTL and the netlists give them.
  logic [15:0] tile_valid;

  assign tile_valid[0] = dut.\pair[0].tile[0].u_tile .psum_out_valid;
  assign tile_valid[1] = dut.\pair[0].tile[1].u_tile .psum_out_valid;
  assign tile_valid[2] = dut.\pair[1].tile[0].u_tile .psum_out_valid;
  assign tile_valid[3] = dut.\pair[1].tile[1].u_tile .psum_out_valid;
  assign tile_valid[4] = dut.\pair[2].tile[0].u_tile .psum_out_valid;
  assign tile_valid[5] = dut.\pair[2].tile[1].u_tile .psum_out_valid;
  assign tile_valid[6] = dut.\pair[3].tile[0].u_tile .psum_out_valid;
  assign tile_valid[7] = dut.\pair[3].tile[1].u_tile .psum_out_valid;
  assign tile_valid[8] = dut.\pair[4].tile[0].u_tile .psum_out_valid;
  assign tile_valid[9] = dut.\pair[4].tile[1].u_tile .psum_out_valid;
  assign tile_valid[10] = dut.\pair[5].tile[0].u_tile .psum_out_valid;
  assign tile_valid[11] = dut.\pair[5].tile[1].u_tile .psum_out_valid;
  assign tile_valid[12] = dut.\pair[6].tile[0].u_tile .psum_out_valid;
  assign tile_valid[13] = dut.\pair[6].tile[1].u_tile .psum_out_valid;
  assign tile_valid[14] = dut.\pair[7].tile[0].u_tile .psum_out_valid;
  assign tile_valid[15] = dut.\pair[7].tile[1].u_tile .psum_out_valid;

  // judged outputs
  localparam int CONTROLS = 27;

  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS];

  assign controls = {tile_valid, s_axi_rresp, s_axi_rvalid, s_axi_arready, s_axi_bresp, s_axi_bvalid, s_axi_wready,
                     s_axi_awready, m_res_last, m_res_valid, s_grad_ready, s_act_ready};

  initial begin
    names[0] = "s_act_ready";
    names[1] = "s_grad_ready";
    names[2] = "m_res_valid";
    names[3] = "m_res_last";
    names[4] = "s_axi_awready";
    names[5] = "s_axi_wready";
    names[6] = "s_axi_bvalid";
    names[7] = "s_axi_bresp[0]";
    names[8] = "s_axi_bresp[1]";
    names[9] = "s_axi_arready";
    names[10] = "s_axi_rvalid";
    names[11] = "s_axi_rresp[0]";
    names[12] = "s_axi_rresp[1]";
    for (int tile = 0; tile < 16; tile++) begin
      names[13 + tile] = $sformatf("tile %0d psum_out_valid", tile);
    end
  end

  // Each output is sampled in the middle of every clk cycle after both resets are released. The bits of a stored
  // copy are compared with 0 and 1, because Icarus 13 gives $isunknown of a function's known result as 1.
  logic                judging;
  logic [CONTROLS-1:0] sample;
  int                  unknown_cycles [CONTROLS];
  int                  first_unknown [CONTROLS];
  int                  cycle;

  initial begin
    judging = 1'b0;
    cycle = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
  end

  always @(negedge clk) begin
    if (judging) begin
      sample = controls;
      for (int index = 0; index < CONTROLS; index++) begin
        if (sample[index] !== 1'b0 && sample[index] !== 1'b1) begin
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
          unknown_cycles[index] = unknown_cycles[index] + 1;
        end
      end
      cycle = cycle + 1;
    end
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("RESET_SIM FAIL (watchdog)");
    $finish;
  end

  // stimulus
  initial begin
    int reset_cycles;
    int bad;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 4;
    end

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_act_valid = 1'b0;
    s_act_data = '0;
    s_grad_valid = 1'b0;
    s_grad_data = '0;
    m_res_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;

    // both resets low for reset_cycles rising clk edges, released at a falling edge
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    judging = 1'b1;
    $display("resets held for %0d clk edges, released at %0d ps", reset_cycles, $time);

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;

    bad = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%s: unknown in %0d of %0d cycles, first in cycle %0d after the release", names[index],
                 unknown_cycles[index], cycle, first_unknown[index]);
        bad = bad + 1;
      end else begin
        $display("%s: known in all %0d cycles", names[index], cycle);
      end
    end

    if (bad == 0) begin
      $display("RESET_SIM PASS");
    end else begin
      $display("RESET_SIM FAIL");
    end
    $finish;
  end

endmodule
