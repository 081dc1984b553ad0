  // unchanged RTL beside the mutant copy, on the same inputs
  logic         reference_s_act_ready;
  logic         reference_s_grad_ready;
  logic         reference_m_res_valid;
  logic [127:0] reference_m_res_data;
  logic         reference_m_res_last;
  logic         reference_s_axi_awready;
  logic         reference_s_axi_wready;
  logic         reference_s_axi_bvalid;
  logic [1:0]   reference_s_axi_bresp;
  logic         reference_s_axi_arready;
  logic         reference_s_axi_rvalid;
  logic [31:0]  reference_s_axi_rdata;
  logic [1:0]   reference_s_axi_rresp;
  logic [8:0]   reference_scan_out;

  wge_top reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_act_valid   (s_act_valid),
    .s_act_ready   (reference_s_act_ready),
    .s_act_data    (s_act_data),
    .s_grad_valid  (s_grad_valid),
    .s_grad_ready  (reference_s_grad_ready),
    .s_grad_data   (s_grad_data),
    .m_res_valid   (reference_m_res_valid),
    .m_res_ready   (m_res_ready),
    .m_res_data    (reference_m_res_data),
    .m_res_last    (reference_m_res_last),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (reference_s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (reference_s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (reference_s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (reference_s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (reference_s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (reference_s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (reference_s_axi_rdata),
    .s_axi_rresp   (reference_s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  // output comparison at both clk edges
  localparam int LOCKSTEP_PORTS = 14;
  localparam int LOCKSTEP_SHOWN = 5;

  string lockstep_names [LOCKSTEP_PORTS] = '{"s_act_ready", "s_grad_ready", "m_res_valid", "m_res_data", "m_res_last",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rdata",
    "s_axi_rresp", "scan_out"};
  bit [LOCKSTEP_PORTS-1:0] lockstep_differs;
  longint lockstep_cycles;
  longint lockstep_edges;
  longint lockstep_differing_edges;
  longint lockstep_port_edges [LOCKSTEP_PORTS];

  always_comb begin
    lockstep_differs[0] = s_act_ready !== reference_s_act_ready;
    lockstep_differs[1] = s_grad_ready !== reference_s_grad_ready;
    lockstep_differs[2] = m_res_valid !== reference_m_res_valid;
    lockstep_differs[3] = m_res_data !== reference_m_res_data;
    lockstep_differs[4] = m_res_last !== reference_m_res_last;
    lockstep_differs[5] = s_axi_awready !== reference_s_axi_awready;
    lockstep_differs[6] = s_axi_wready !== reference_s_axi_wready;
    lockstep_differs[7] = s_axi_bvalid !== reference_s_axi_bvalid;
    lockstep_differs[8] = s_axi_bresp !== reference_s_axi_bresp;
    lockstep_differs[9] = s_axi_arready !== reference_s_axi_arready;
    lockstep_differs[10] = s_axi_rvalid !== reference_s_axi_rvalid;
    lockstep_differs[11] = s_axi_rdata !== reference_s_axi_rdata;
    lockstep_differs[12] = s_axi_rresp !== reference_s_axi_rresp;
    lockstep_differs[13] = scan_out !== reference_scan_out;
  end

  always @(posedge clk or negedge clk) begin
    string ports;
    lockstep_edges++;
    if (lockstep_differs != '0) begin
      lockstep_differing_edges++;
      ports = "";
      for (int port = 0; port < LOCKSTEP_PORTS; port++) begin
        if (lockstep_differs[port]) begin
          lockstep_port_edges[port]++;
          ports = {ports, " ", lockstep_names[port]};
        end
      end
      if (lockstep_differing_edges <= LOCKSTEP_SHOWN) begin
        $display("LOCKSTEP differ cycle %0d %0s edge:%0s", lockstep_cycles, clk ? "rising" : "falling", ports);
      end
    end
  end

  // internal state that the survivors change
  longint done_rank_differs;
  longint free_flag_differs;
  longint pop_differs;
  longint loading_differs;
  longint stale_shadow_reads;
  longint stale_starts;

  always @(posedge clk) begin
    lockstep_cycles++;
    if (dut.job_done_rank[1] !== reference.job_done_rank[1]) done_rank_differs++;
    if (dut.u_act_ingress.free[3] !== reference.u_act_ingress.free[3]) free_flag_differs++;
    if (dut.u_act_ingress.pop !== reference.u_act_ingress.pop) pop_differs++;
    if (dut.u_seq.loading !== reference.u_seq.loading) loading_differs++;
    if (dut.u_seq.grad_read_enable != 2'b00 && reference.u_seq.grad_read_enable == 2'b00) stale_shadow_reads++;
    if (dut.job_start_rank[3] && !reference.job_start_rank[3]) stale_starts++;
  end

  final begin
    string ports;
    ports = "";
    for (int port = 0; port < LOCKSTEP_PORTS; port++) begin
      if (lockstep_port_edges[port] != 0) begin
        ports = {ports, $sformatf(" %0s:%0d", lockstep_names[port], lockstep_port_edges[port])};
      end
    end
    $display("LOCKSTEP cycles %0d edges %0d differing %0d%0s", lockstep_cycles, lockstep_edges,
             lockstep_differing_edges, ports);
    $display("LOCKSTEP state done_rank_1 %0d free_flag_3 %0d pop %0d loading %0d %0s", done_rank_differs,
             free_flag_differs, pop_differs, loading_differs,
             $sformatf("stale_shadow_reads %0d stale_starts %0d", stale_shadow_reads, stale_starts));
  end
