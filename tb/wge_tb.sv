module wge_tb;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_NUM_BLOCKS = 12'h010;
  localparam logic [11:0] ADDRESS_CYCLES = 12'h014;
  localparam logic [11:0] ADDRESS_ERROR = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5747_4531;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_1034;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] ERROR_START_BUSY = 32'h1;
  localparam logic [31:0] ERROR_START_ZERO = 32'h2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // stream shape
  localparam int MAX_BLOCKS = 4;
  localparam int ACT_BEATS = 512;
  localparam int GRAD_BEATS = 256;
  localparam int RESULT_BEATS = 512;
  localparam longint MACS_PER_BLOCK = 128 * 128 * 16;

  // stream driver modes
  localparam int FLOW_ALWAYS = 0;
  localparam int FLOW_RANDOM = 1;
  localparam int FLOW_EVERY = 2;

  // axi write channel order
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST = 2;

  // The first clk edge that samples rst_n low may still accept a stream beat, because the port registers only act
  // at that edge. From the next edge on the stream ready signals and m_res_valid must be low.
  localparam int RESET_ENTRY_EDGES = 1;

  // The AXI ready signals are checked low during a core reset only after rst_n has been low for this many clk
  // edges, which covers the core's reset tree and one s_axi_aclk period for the AXI side to see it.
  localparam int AXI_CORE_RESET_EDGES = 6;

  localparam int AXI_TIMEOUT = 4000;
  // STATUS shows the end of a job this many clk edges after the edge that accepts m_res_last
  localparam int JOB_END_EDGES = 5;
  localparam int MAX_ERRORS = 10;

  // ports
  logic clk;
  logic rst_n;
  logic s_act_valid;
  logic s_act_ready;
  logic [255:0] s_act_data;
  logic s_grad_valid;
  logic s_grad_ready;
  logic [63:0] s_grad_data;
  logic m_res_valid;
  logic m_res_ready;
  logic [127:0] m_res_data;
  logic m_res_last;
  logic s_axi_aclk;
  logic s_axi_aresetn;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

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

  // run control
  string test_name;
  int seed;
  int error_count;
  int watchdog_cycles;
  longint clk_count;
  bit checks_on;

  // case data
  logic [255:0] act_memory [MAX_BLOCKS * ACT_BEATS + 1];
  logic [63:0] grad_memory [MAX_BLOCKS * GRAD_BEATS + 1];
  logic [127:0] result_memory [RESULT_BEATS + 1];
  logic [31:0] meta_memory [2];
  int case_blocks;
  string case_name;

  // job window, owned by the test sequence
  bit job_open;
  int stream_epoch;
  bit act_on;
  bit grad_on;
  int act_total;
  int grad_total;
  int act_flow;
  int grad_flow;
  int act_every;
  int grad_every;
  int act_burst_percent;
  int grad_burst_percent;
  int result_flow;
  int result_ready_percent;
  bit result_hold;
  longint start_cycle;

  // stream state, owned by the stream processes
  int act_index;
  int grad_index;
  int result_index;
  longint act_first_cycle;
  longint result_last_cycle;
  int rst_low_edges;

  // axi state, owned by the axi monitor
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  int axi_reset_count;
  int axi_low_edges;
  longint aw_cycle;
  longint w_cycle;
  logic [1:0] b_resp_seen;
  logic [1:0] r_resp_seen;
  logic [31:0] r_data_seen;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", clk_count, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, run stopped", error_count);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("cycle %0d: %s", clk_count, message);
  endtask

  // clocks
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
    rst_low_edges <= rst_n ? 0 : (rst_low_edges < 1000 ? rst_low_edges + 1 : rst_low_edges);
  end

  always @(posedge clk) begin
    if (clk_count >= watchdog_cycles) begin
      $display("BENCH FAIL cycle %0d: watchdog, test %s did not finish", clk_count, test_name);
      $finish;
    end
  end

  function automatic bit stream_exempt();
    return !checks_on || (!rst_n && rst_low_edges < RESET_ENTRY_EDGES);
  endfunction

  // activation stream
  int act_epoch_seen;
  int act_wait;
  logic [31:0] act_random;

  always @(posedge clk) begin
    int index;
    int wait_next;
    bit taken;
    bit present;
    logic [255:0] garbage;
    index = act_index;
    wait_next = act_wait > 0 ? act_wait - 1 : 0;
    taken = s_act_valid && s_act_ready;
    if (!stream_exempt() && s_act_ready && !(job_open && index < act_total)) begin
      fail($sformatf("s_act_ready high with no activation beat due (job %0s, %0d of %0d taken)",
                     job_open ? "open" : "closed", index, act_total));
    end
    if (act_epoch_seen != stream_epoch) begin
      act_epoch_seen <= stream_epoch;
      index = 0;
      taken = 1'b0;
      wait_next = 0;
    end else if (taken) begin
      if (!stream_exempt() && job_open && index < act_total) begin
        if (index == 0) begin
          act_first_cycle <= clk_count;
        end
        index++;
      end
      wait_next = act_every - 1;
    end
    act_random <= xorshift(act_random);
    case (act_flow)
      FLOW_RANDOM: present = (act_random % 100) < act_burst_percent;
      FLOW_EVERY: present = wait_next == 0;
      default: present = 1'b1;
    endcase
    for (int word = 0; word < 8; word++) begin
      garbage[32 * word +: 32] = xorshift(act_random + word);
    end
    if (s_act_valid && !taken && act_epoch_seen == stream_epoch && act_on) begin
      s_act_valid <= 1'b1;
    end else if (act_on && index < act_total && present) begin
      s_act_valid <= 1'b1;
      s_act_data <= act_memory[index];
    end else begin
      s_act_valid <= 1'b0;
      s_act_data <= garbage;
    end
    act_wait <= wait_next;
    act_index <= index;
  end

  // gradient stream
  int grad_epoch_seen;
  int grad_wait;
  logic [31:0] grad_random;

  always @(posedge clk) begin
    int index;
    int wait_next;
    bit taken;
    bit present;
    index = grad_index;
    wait_next = grad_wait > 0 ? grad_wait - 1 : 0;
    taken = s_grad_valid && s_grad_ready;
    if (!stream_exempt() && s_grad_ready && !(job_open && index < grad_total)) begin
      fail($sformatf("s_grad_ready high with no gradient beat due (job %0s, %0d of %0d taken)",
                     job_open ? "open" : "closed", index, grad_total));
    end
    if (grad_epoch_seen != stream_epoch) begin
      grad_epoch_seen <= stream_epoch;
      index = 0;
      taken = 1'b0;
      wait_next = 0;
    end else if (taken) begin
      if (!stream_exempt() && job_open && index < grad_total) begin
        index++;
      end
      wait_next = grad_every - 1;
    end
    grad_random <= xorshift(grad_random);
    case (grad_flow)
      FLOW_RANDOM: present = (grad_random % 100) < grad_burst_percent;
      FLOW_EVERY: present = wait_next == 0;
      default: present = 1'b1;
    endcase
    if (s_grad_valid && !taken && grad_epoch_seen == stream_epoch && grad_on) begin
      s_grad_valid <= 1'b1;
    end else if (grad_on && index < grad_total && present) begin
      s_grad_valid <= 1'b1;
      s_grad_data <= grad_memory[index];
    end else begin
      s_grad_valid <= 1'b0;
      s_grad_data <= {xorshift(grad_random + 1), xorshift(grad_random + 2)};
    end
    grad_wait <= wait_next;
    grad_index <= index;
  end

  // result stream
  int result_epoch_seen;
  logic [31:0] result_random;
  bit result_held;
  logic [127:0] result_held_data;
  logic result_held_last;

  always @(posedge clk) begin
    int index;
    bit ready;
    logic [127:0] expected;
    index = result_index;
    if (result_epoch_seen != stream_epoch) begin
      result_epoch_seen <= stream_epoch;
      index = 0;
    end
    if (!stream_exempt()) begin
      if (rst_n && rst_low_edges == 0 && result_held) begin
        if (!m_res_valid) begin
          fail($sformatf("m_res_valid fell before result beat %0d was accepted", index));
        end else if (m_res_data !== result_held_data || m_res_last !== result_held_last) begin
          fail($sformatf("result beat %0d changed while m_res_ready was low: %032h last %0b became %032h last %0b",
                         index, result_held_data, result_held_last, m_res_data, m_res_last));
        end
      end
      if (m_res_valid && !(job_open && index < RESULT_BEATS)) begin
        fail($sformatf("m_res_valid high with no result beat due (job %0s, %0d beats taken)",
                       job_open ? "open" : "closed", index));
      end else if (m_res_valid && m_res_ready) begin
        expected = result_memory[index];
        for (int lane = 0; lane < 4; lane++) begin
          if (m_res_data[32 * lane +: 32] !== expected[32 * lane +: 32]) begin
            fail($sformatf("%0s result beat %0d lane %0d (channel %0d, column %0d): expected %08h got %08h",
                           case_name, index, lane, 4 * (index / 128) + lane, index % 128,
                           expected[32 * lane +: 32], m_res_data[32 * lane +: 32]));
          end
        end
        if (m_res_last !== (index == RESULT_BEATS - 1)) begin
          fail($sformatf("%0s result beat %0d: m_res_last is %0b", case_name, index, m_res_last));
        end
        if (index == RESULT_BEATS - 1) begin
          result_last_cycle <= clk_count;
        end
        index++;
      end
    end
    result_held <= m_res_valid && !m_res_ready;
    result_held_data <= m_res_data;
    result_held_last <= m_res_last;
    result_random <= xorshift(result_random);
    case (result_flow)
      FLOW_RANDOM: ready = (result_random % 100) < result_ready_percent;
      default: ready = 1'b1;
    endcase
    m_res_ready <= ready && !result_hold;
    result_index <= index;
  end

  // axi monitor
  bit b_held;
  logic [1:0] b_held_resp;
  bit r_held;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;

  always @(posedge s_axi_aclk) begin
    int writes_open;
    bit axi_in_reset;
    bit core_in_reset;
    axi_in_reset = !s_axi_aresetn && axi_low_edges >= 1;
    core_in_reset = !rst_n && rst_low_edges + 1 >= AXI_CORE_RESET_EDGES;
    axi_low_edges <= s_axi_aresetn ? 0 : axi_low_edges + 1;
    if (checks_on) begin
      if ((axi_in_reset || core_in_reset) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail($sformatf("AXI ready high during %0s reset: awready %0b wready %0b arready %0b",
                       axi_in_reset ? "AXI" : "core", s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if (axi_in_reset && (s_axi_bvalid || s_axi_rvalid)) begin
        fail($sformatf("AXI response during AXI reset: bvalid %0b rvalid %0b", s_axi_bvalid, s_axi_rvalid));
      end
    end
    if (!s_axi_aresetn) begin
      axi_reset_count <= axi_reset_count + 1;
      aw_count <= (aw_count > w_count) ? aw_count : w_count;
      w_count <= (aw_count > w_count) ? aw_count : w_count;
      b_count <= (aw_count > w_count) ? aw_count : w_count;
      r_count <= ar_count;
      b_held <= 1'b0;
      r_held <= 1'b0;
    end else begin
      writes_open = ((aw_count < w_count) ? aw_count : w_count) - b_count;
      if (checks_on) begin
        if (b_held && (!s_axi_bvalid || s_axi_bresp !== b_held_resp)) begin
          fail($sformatf("write response changed before it was accepted: bvalid %0b bresp %0b", s_axi_bvalid,
                         s_axi_bresp));
        end
        if (r_held && (!s_axi_rvalid || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data)) begin
          fail($sformatf("read response changed before it was accepted: rvalid %0b rresp %0b rdata %08h",
                         s_axi_rvalid, s_axi_rresp, s_axi_rdata));
        end
        if (s_axi_bvalid && writes_open <= 0) begin
          fail("bvalid high with no write outstanding");
        end
        if (s_axi_rvalid && ar_count <= r_count) begin
          fail("rvalid high with no read outstanding");
        end
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_count <= aw_count + 1;
        aw_cycle <= clk_count;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_count <= w_count + 1;
        w_cycle <= clk_count;
      end
      if (s_axi_bvalid && s_axi_bready && writes_open > 0) begin
        b_count <= b_count + 1;
        b_resp_seen <= s_axi_bresp;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_count <= ar_count + 1;
      end
      if (s_axi_rvalid && s_axi_rready && ar_count > r_count) begin
        r_count <= r_count + 1;
        r_resp_seen <= s_axi_rresp;
        r_data_seen <= s_axi_rdata;
      end
      b_held <= s_axi_bvalid && !s_axi_bready;
      b_held_resp <= s_axi_bresp;
      r_held <= s_axi_rvalid && !s_axi_rready;
      r_held_resp <= s_axi_rresp;
      r_held_data <= s_axi_rdata;
    end
  end

  // sequence tasks, called at falling clk edges
  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  // falling clk edge just after a rising s_axi_aclk edge
  task automatic axi_point();
    do @(negedge clk); while (!s_axi_aclk);
  endtask

  // falling clk edge just before a rising s_axi_aclk edge
  task automatic axi_before_edge();
    do @(negedge clk); while (s_axi_aclk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input bit opens_job, output logic [1:0] response,
                           output bit completed);
    int aw_start;
    int w_start;
    int b_start;
    int resets_start;
    int waited;
    int gap;
    bit aw_done;
    bit w_done;
    aw_start = aw_count;
    w_start = w_count;
    b_start = b_count;
    resets_start = axi_reset_count;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    gap = 0;
    completed = 1'b0;
    response = 2'b11;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != ORDER_W_FIRST;
    s_axi_wvalid = order != ORDER_AW_FIRST;
    forever begin
      axi_point();
      waited++;
      if (axi_reset_count != resets_start) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (!aw_done && aw_count != aw_start) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'hFFF;
      end
      if (!w_done && w_count != w_start) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'hDEAD_BEEF;
      end
      if (aw_done != w_done) begin
        gap++;
        if (gap == 3) begin
          s_axi_awvalid = !aw_done;
          s_axi_wvalid = !w_done;
        end
      end
      if (aw_done && w_done && opens_job && !job_open) begin
        job_open = 1'b1;
        start_cycle = (aw_cycle > w_cycle) ? aw_cycle : w_cycle;
      end
      if (aw_done && w_done && b_count != b_start) begin
        response = b_resp_seen;
        completed = 1'b1;
        return;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %03h not answered (aw %0b w %0b)", address, aw_done, w_done));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    int ar_start;
    int r_start;
    int resets_start;
    int waited;
    bit ar_done;
    ar_start = ar_count;
    r_start = r_count;
    resets_start = axi_reset_count;
    ar_done = 1'b0;
    waited = 0;
    completed = 1'b0;
    response = 2'b11;
    data = 32'hxxxx_xxxx;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      axi_point();
      waited++;
      if (axi_reset_count != resets_start) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (!ar_done && ar_count != ar_start) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'hFFF;
      end
      if (ar_done && r_count != r_start) begin
        response = r_resp_seen;
        data = r_data_seen;
        completed = 1'b1;
        return;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %03h not answered (ar %0b)", address, ar_done));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = OKAY,
                                input int order = ORDER_TOGETHER);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, strobe, order, 1'b0, response, completed);
    if (completed && response !== expected) begin
      fail($sformatf("write %08h (strobe %04b) to %03h answered %02b, expected %02b", data, strobe, address,
                     response, expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (completed && response !== expected) begin
      fail($sformatf("read of %03h answered %02b, expected %02b", address, response, expected));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (completed && response !== OKAY) begin
      fail($sformatf("%0s: read of %03h answered %02b", what, address, response));
    end else if (completed && data !== expected) begin
      fail($sformatf("%0s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic check_reset_values(input string what);
    check_register(ADDRESS_ID, ID_VALUE, what);
    check_register(ADDRESS_CONFIG, CONFIG_VALUE, what);
    check_register(ADDRESS_CTRL, 32'h0, what);
    check_register(ADDRESS_STATUS, 32'h0, what);
    check_register(ADDRESS_NUM_BLOCKS, 32'h0, what);
    check_register(ADDRESS_CYCLES, 32'h0, what);
    check_register(ADDRESS_ERROR, 32'h0, what);
  endtask

  // case files
  task automatic load_case(input string name);
    logic [255:0] act_mark;
    logic [63:0] grad_mark;
    logic [127:0] result_mark;
    act_mark = {8{32'hA5C3_5A3C}};
    grad_mark = {2{32'hA5C3_5A3C}};
    result_mark = {4{32'h7FBA_DBAD}};
    meta_memory[0] = 32'h0;
    meta_memory[1] = 32'h0;
    for (int index = 0; index <= MAX_BLOCKS * ACT_BEATS; index++) act_memory[index] = act_mark;
    for (int index = 0; index <= MAX_BLOCKS * GRAD_BEATS; index++) grad_memory[index] = grad_mark;
    for (int index = 0; index <= RESULT_BEATS; index++) result_memory[index] = result_mark;
    $readmemh({"tests/cases/", name, ".meta.hex"}, meta_memory, 0, 0);
    case_blocks = meta_memory[0];
    case_name = name;
    if (case_blocks < 1 || case_blocks > MAX_BLOCKS) begin
      fail($sformatf("case %0s: %0d blocks in its meta file", name, case_blocks));
      case_blocks = 1;
      return;
    end
    $readmemh({"tests/cases/", name, ".act.hex"}, act_memory, 0, case_blocks * ACT_BEATS - 1);
    $readmemh({"tests/cases/", name, ".grad.hex"}, grad_memory, 0, case_blocks * GRAD_BEATS - 1);
    $readmemh({"tests/cases/", name, ".res.hex"}, result_memory, 0, RESULT_BEATS - 1);
    if (act_memory[case_blocks * ACT_BEATS - 1] === act_mark || grad_memory[case_blocks * GRAD_BEATS - 1] === grad_mark
        || result_memory[RESULT_BEATS - 1] === result_mark) begin
      fail($sformatf("case %0s: a hex file is short", name));
    end
  endtask

  // jobs
  task automatic arm_streams();
    job_open = 1'b0;
    act_total = case_blocks * ACT_BEATS;
    grad_total = case_blocks * GRAD_BEATS;
    act_on = 1'b1;
    grad_on = 1'b1;
    stream_epoch++;
    clocks(2);
  endtask

  task automatic abort_streams();
    job_open = 1'b0;
    act_on = 1'b0;
    grad_on = 1'b0;
    stream_epoch++;
  endtask

  task automatic start_job(input string name, input bit write_blocks = 1'b1);
    logic [1:0] response;
    bit completed;
    load_case(name);
    arm_streams();
    if (write_blocks) begin
      write_register(ADDRESS_NUM_BLOCKS, case_blocks);
    end
    axi_write(ADDRESS_CTRL, 32'h1, 4'hF, ORDER_TOGETHER, 1'b1, response, completed);
    if (!completed || response !== OKAY) begin
      fail($sformatf("START of %0s answered %02b", name, response));
    end
    note($sformatf("job %0s started, %0d blocks", name, case_blocks));
  endtask

  task automatic wait_job(input int limit);
    int waited;
    waited = 0;
    while (result_index < RESULT_BEATS && waited < limit) begin
      clocks(1);
      waited++;
    end
    if (result_index < RESULT_BEATS) begin
      fail($sformatf("job %0s: %0d of %0d activation and %0d of %0d gradient beats taken, %0d results in %0d cycles",
                     case_name, act_index, act_total, grad_index, grad_total, result_index, limit));
    end
  endtask

  task automatic finish_job(input int limit);
    logic [31:0] cycles;
    logic [31:0] status;
    longint issued;
    longint lower;
    longint upper;
    wait_job(limit);
    clocks(JOB_END_EDGES);
    job_open = 1'b0;
    if (act_index != act_total || grad_index != grad_total) begin
      fail($sformatf("job %0s ended with %0d activation and %0d gradient beats taken", case_name, act_index,
                     grad_index));
    end
    note($sformatf("job %0s done, %0d cycles from the first activation beat to m_res_last", case_name,
                   result_last_cycle - act_first_cycle));
    read_register(ADDRESS_STATUS, status);
    if (status !== STATUS_DONE) begin
      fail($sformatf("STATUS reads %08h after m_res_last of job %0s was accepted at cycle %0d, expected %08h",
                     status, case_name, result_last_cycle, STATUS_DONE));
      for (int attempt = 0; attempt < 20 && status !== STATUS_DONE; attempt++) begin
        issued = clk_count;
        read_register(ADDRESS_STATUS, status);
      end
      note($sformatf("STATUS reads %08h in a read issued at cycle %0d, %0d cycles after m_res_last", status, issued,
                     issued - result_last_cycle));
    end
    read_register(ADDRESS_CYCLES, cycles);
    lower = result_last_cycle - act_first_cycle + JOB_END_EDGES - 1;
    upper = result_last_cycle - start_cycle + JOB_END_EDGES + 1;
    if (cycles < lower || cycles > upper) begin
      fail($sformatf("CYCLES after job %0s reads %0d, expected %0d to %0d", case_name, cycles, lower, upper));
    end
  endtask

  task automatic run_job(input string name, input int limit);
    start_job(name);
    finish_job(limit);
  endtask

  // resets
  task automatic reset_both(input int count);
    abort_streams();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    clocks(count);
    axi_before_edge();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    axi_point();
  endtask

  task automatic core_reset_pulse(input int count);
    abort_streams();
    rst_n = 1'b0;
    clocks(count);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int count);
    axi_before_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (count) axi_point();
    axi_before_edge();
    s_axi_aresetn = 1'b1;
  endtask

  task automatic wait_act_beats(input int count, input int limit);
    int waited;
    waited = 0;
    while (act_index < count && waited < limit) begin
      clocks(1);
      waited++;
    end
    if (act_index < count) begin
      fail($sformatf("job %0s: only %0d activation beats taken after %0d cycles", case_name, act_index, limit));
    end
  endtask

  task automatic wait_result_beats(input int count, input int limit);
    int waited;
    waited = 0;
    while (result_index < count && waited < limit) begin
      clocks(1);
      waited++;
    end
    if (result_index < count) begin
      fail($sformatf("job %0s: only %0d result beats after %0d cycles", case_name, result_index, limit));
    end
  endtask

  task automatic check_idle(input int count, input string what);
    logic [31:0] data;
    clocks(count);
    read_register(ADDRESS_STATUS, data);
    if (data[0]) begin
      fail($sformatf("%0s: BUSY is set with no job", what));
    end
  endtask

  // runs
  task automatic test_workload();
    longint cycles_a;
    longint cycles_b;
    longint macs_a;
    longint macs_b;
    real macs_per_cycle;
    run_job("workload_a", 4000);
    cycles_a = result_last_cycle - act_first_cycle;
    macs_a = case_blocks * MACS_PER_BLOCK;
    run_job("workload_b", 6000);
    cycles_b = result_last_cycle - act_first_cycle;
    macs_b = case_blocks * MACS_PER_BLOCK;
    if (cycles_b <= cycles_a) begin
      fail($sformatf("job B took %0d cycles, job A %0d", cycles_b, cycles_a));
      return;
    end
    macs_per_cycle = real'(macs_b - macs_a) / real'(cycles_b - cycles_a);
    $display("FIGURE macs_per_cycle %0.3f", macs_per_cycle);
    $display("FIGURE macs_per_column_cycle %0.3f", macs_per_cycle / 4.0);
  endtask

  task automatic test_one_block();
    check_reset_values("reset values");
    run_job("one_block", 4000);
  endtask

  task automatic test_backpressure();
    result_flow = FLOW_RANDOM;
    result_ready_percent = 60;
    start_job("mixed");
    wait_result_beats(150, 6000);
    result_hold = 1'b1;
    clocks(300);
    result_hold = 1'b0;
    wait_result_beats(300, 4000);
    result_ready_percent = 15;
    wait_result_beats(340, 4000);
    result_ready_percent = 60;
    finish_job(6000);
  endtask

  task automatic test_bursty();
    act_flow = FLOW_RANDOM;
    act_burst_percent = 70;
    grad_flow = FLOW_RANDOM;
    grad_burst_percent = 40;
    result_flow = FLOW_RANDOM;
    result_ready_percent = 80;
    run_job("mixed", 7000);
  endtask

  task automatic test_slow_gradient();
    grad_flow = FLOW_EVERY;
    grad_every = 4;
    run_job("mixed", 8000);
  endtask

  task automatic test_specials();
    run_job("specials", 5000);
  endtask

  // reset of one side after a known number of writes and reads, with a job waiting for data
  task automatic toggle_case(input bit axi_side, input int writes, input int reads);
    logic [1:0] response;
    bit completed;
    string what;
    what = $sformatf("%0s reset after %0d writes and %0d reads", axi_side ? "AXI" : "core", writes, reads);
    reset_both(6);
    load_case("one_block");
    act_total = ACT_BEATS;
    grad_total = GRAD_BEATS;
    stream_epoch++;
    for (int index = 0; index < reads; index++) begin
      check_register(ADDRESS_ID, ID_VALUE, what);
    end
    for (int index = 0; index < writes - 1; index++) begin
      write_register(ADDRESS_NUM_BLOCKS, 32'h1);
    end
    axi_write(ADDRESS_CTRL, 32'h1, 4'hF, ORDER_TOGETHER, 1'b1, response, completed);
    if (!completed || response !== OKAY) begin
      fail($sformatf("%0s: START answered %02b", what, response));
    end
    clocks(20);
    if (axi_side) begin
      axi_reset_pulse(3);
      check_register(ADDRESS_STATUS, STATUS_BUSY, what);
      check_register(ADDRESS_ERROR, 32'h0, what);
      check_register(ADDRESS_NUM_BLOCKS, 32'h1, what);
      reset_both(6);
    end else begin
      core_reset_pulse(4);
      check_register(ADDRESS_STATUS, 32'h0, what);
      check_register(ADDRESS_ERROR, 32'h0, what);
      check_register(ADDRESS_NUM_BLOCKS, 32'h0, what);
      act_on = 1'b1;
      grad_on = 1'b1;
      check_idle(100, what);
    end
    abort_streams();
    note($sformatf("%0s checked", what));
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int aw_start;
    int w_start;
    int ar_start;
    check_reset_values("reset values");

    // short pulse while both input streams run, with a write in flight
    start_job("one_block");
    wait_act_beats(200, 2000);
    aw_start = aw_count;
    w_start = w_count;
    fork
      begin
        axi_write(ADDRESS_NUM_BLOCKS, 32'h9, 4'hF, ORDER_TOGETHER, 1'b0, response, completed);
        if (!completed) begin
          fail("write accepted before a core reset was not answered");
        end else if (response !== SLVERR) begin
          fail($sformatf("write accepted before a core reset answered %02b, expected SLVERR", response));
        end
      end
      begin
        while (aw_count == aw_start || w_count == w_start) axi_point();
        note("core reset of 4 cycles with a write in flight");
        core_reset_pulse(4);
        check_register(ADDRESS_NUM_BLOCKS, 32'h0, "first read after a short core reset");
      end
    join
    check_reset_values("after a short core reset");
    check_idle(200, "after a short core reset");
    run_job("one_block", 4000);

    // long pulse while results stream, with a read in flight
    start_job("one_block");
    wait_result_beats(100, 4000);
    ar_start = ar_count;
    fork
      begin
        axi_read(ADDRESS_ID, data, response, completed);
        if (!completed) begin
          fail("read accepted before a core reset was not answered");
        end else if (response !== SLVERR) begin
          fail($sformatf("read accepted before a core reset answered %02b, expected SLVERR", response));
        end
      end
      begin
        while (ar_count == ar_start) axi_point();
        note("core reset of 37 cycles with a read in flight");
        core_reset_pulse(37);
        write_register(ADDRESS_NUM_BLOCKS, 32'h3);
        check_register(ADDRESS_NUM_BLOCKS, 32'h3, "first write after a long core reset");
      end
    join
    check_register(ADDRESS_STATUS, 32'h0, "after a long core reset");
    check_register(ADDRESS_CYCLES, 32'h0, "after a long core reset");
    check_register(ADDRESS_ERROR, 32'h0, "after a long core reset");
    check_idle(200, "after a long core reset");

    // core reset after a known number of requests, the last a START or a NUM_BLOCKS write
    toggle_case(1'b0, 3, 1);
    toggle_case(1'b0, 2, 2);
    reset_both(6);
    write_register(ADDRESS_NUM_BLOCKS, 32'h5);
    core_reset_pulse(4);
    check_register(ADDRESS_NUM_BLOCKS, 32'h0, "core reset after a NUM_BLOCKS write");
    check_register(ADDRESS_ERROR, 32'h0, "core reset after a NUM_BLOCKS write");

    // core reset while the end of a job is on its way to STATUS, and right after a START
    reset_both(6);
    start_job("one_block");
    wait_job(4000);
    clocks(1);
    job_open = 1'b0;
    note("core reset of 4 cycles one cycle after m_res_last");
    core_reset_pulse(4);
    check_register(ADDRESS_STATUS, 32'h0, "core reset while a job ends");
    check_idle(100, "core reset while a job ends");
    start_job("one_block");
    note("core reset of 4 cycles right after a START");
    core_reset_pulse(4);
    check_register(ADDRESS_STATUS, 32'h0, "core reset right after a START");
    check_idle(100, "core reset right after a START");
    run_job("one_block", 4000);
  endtask

  task automatic test_reset_stall();
    start_job("mixed");
    wait_result_beats(40, 4000);
    result_hold = 1'b1;
    clocks(500);
    note($sformatf("stalled with %0d activation and %0d gradient beats taken, %0d results", act_index, grad_index,
                   result_index));
    note("core reset of 4 cycles while the result stream is held");
    core_reset_pulse(4);
    clocks(4);
    result_hold = 1'b0;
    load_case("one_block");
    arm_streams();
    clocks(600);
    check_register(ADDRESS_STATUS, 32'h0, "after a core reset in a stall");
    check_register(ADDRESS_NUM_BLOCKS, 32'h0, "after a core reset in a stall");
    check_register(ADDRESS_ERROR, 32'h0, "after a core reset in a stall");
    run_job("one_block", 4000);
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int ar_start;
    int aw_start;
    check_register(ADDRESS_ID, ID_VALUE, "before the AXI reset");

    // axi reset in mid-job, with a read in flight
    start_job("one_block");
    wait_act_beats(150, 2000);
    ar_start = ar_count;
    fork
      begin
        axi_read(ADDRESS_CONFIG, data, response, completed);
        if (completed) begin
          fail("read in flight at an AXI reset was answered");
        end
      end
      begin
        while (ar_count == ar_start) axi_point();
        note("AXI reset with a read in flight");
        axi_reset_pulse(3);
        s_axi_arvalid = 1'b0;
      end
    join

    // first access in the first cycle after the reset
    ar_start = ar_count;
    aw_start = aw_count;
    fork
      check_register(ADDRESS_STATUS, STATUS_BUSY, "first read after an AXI reset");
      write_register(ADDRESS_NUM_BLOCKS, 32'h1);
      begin
        axi_point();
        axi_point();
        if (ar_count == ar_start || aw_count == aw_start) begin
          fail("first access after an AXI reset was not taken in the first cycle after the reset");
        end
      end
    join
    check_register(ADDRESS_ERROR, 32'h0, "after an AXI reset in mid-job");
    finish_job(4000);
    check_register(ADDRESS_ERROR, 32'h0, "after a job with an AXI reset");

    // an AXI reset after a finished job, three writes since the last reset
    reset_both(6);
    write_register(ADDRESS_NUM_BLOCKS, 32'h1);
    start_job("one_block");
    finish_job(4000);
    axi_reset_pulse(3);
    arm_streams();
    check_idle(100, "AXI reset after a finished job");
    check_register(ADDRESS_STATUS, STATUS_DONE, "AXI reset after a finished job");
    check_register(ADDRESS_ERROR, 32'h0, "AXI reset after a finished job");
    abort_streams();

    // AXI reset with a job waiting for data
    toggle_case(1'b1, 3, 1);
    toggle_case(1'b1, 2, 2);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    logic [31:0] first;
    int aw_start;
    int w_start;
    int ar_start;
    check_reset_values("reset values");

    // address bits [1:0] ignored
    check_register(12'h003, ID_VALUE, "byte offset 3");
    check_register(12'h006, CONFIG_VALUE, "byte offset 6");
    write_register(12'h011, 32'h0000_00A7);
    check_register(ADDRESS_NUM_BLOCKS, 32'h0000_00A7, "write to byte offset 0x011");

    // byte strobes
    write_register(ADDRESS_NUM_BLOCKS, 32'hA5A5_1234);
    check_register(ADDRESS_NUM_BLOCKS, 32'h0000_1234, "NUM_BLOCKS upper half");
    write_register(ADDRESS_NUM_BLOCKS, 32'hFFFF_FFFF, 4'b0001);
    check_register(ADDRESS_NUM_BLOCKS, 32'h0000_12FF, "NUM_BLOCKS strobe 0001");
    write_register(ADDRESS_NUM_BLOCKS, 32'h0000_5600, 4'b0010);
    check_register(ADDRESS_NUM_BLOCKS, 32'h0000_56FF, "NUM_BLOCKS strobe 0010");
    write_register(ADDRESS_NUM_BLOCKS, 32'hFFFF_0000, 4'b1100);
    check_register(ADDRESS_NUM_BLOCKS, 32'h0000_56FF, "NUM_BLOCKS strobe 1100");
    write_register(ADDRESS_NUM_BLOCKS, 32'h0000_0000, 4'b0000);
    check_register(ADDRESS_NUM_BLOCKS, 32'h0000_56FF, "NUM_BLOCKS strobe 0000");

    // read-only registers
    write_register(ADDRESS_ID, 32'hFFFF_FFFF);
    write_register(ADDRESS_CONFIG, 32'h0000_0000);
    write_register(ADDRESS_CYCLES, 32'hFFFF_FFFF);
    write_register(ADDRESS_STATUS, 32'h0000_0001);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFE);
    check_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    check_register(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    check_register(ADDRESS_CYCLES, 32'h0, "CYCLES after a write");
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after a write of BUSY");
    check_register(ADDRESS_CTRL, 32'h0, "CTRL reads 0");
    check_register(ADDRESS_ERROR, 32'h0, "ERROR after a CTRL write without START");

    // unmapped offsets
    begin
      logic [11:0] unmapped [5] = '{12'h01C, 12'h020, 12'h410, 12'h7FC, 12'hFFC};
      foreach (unmapped[index]) begin
        axi_read(unmapped[index], data, response, completed);
        if (completed && (response !== SLVERR || data !== 32'h0)) begin
          fail($sformatf("read of unmapped %03h answered %02b with %08h", unmapped[index], response, data));
        end
        write_register(unmapped[index], 32'h0000_0001, 4'hF, SLVERR);
      end
    end
    check_register(ADDRESS_NUM_BLOCKS, 32'h0000_56FF, "NUM_BLOCKS after unmapped writes");
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after unmapped writes");
    check_register(ADDRESS_ERROR, 32'h0, "ERROR after unmapped writes");

    // channel order
    write_register(ADDRESS_NUM_BLOCKS, 32'h0000_0011, 4'hF, OKAY, ORDER_AW_FIRST);
    check_register(ADDRESS_NUM_BLOCKS, 32'h0000_0011, "write with AW before W");
    write_register(ADDRESS_NUM_BLOCKS, 32'h0000_0022, 4'hF, OKAY, ORDER_W_FIRST);
    check_register(ADDRESS_NUM_BLOCKS, 32'h0000_0022, "write with W before AW");
    write_register(ADDRESS_NUM_BLOCKS, 32'h0000_0033, 4'hF, OKAY, ORDER_TOGETHER);
    check_register(ADDRESS_NUM_BLOCKS, 32'h0000_0033, "write with AW and W together");

    // read and write of one register in one cycle
    fork
      write_register(ADDRESS_NUM_BLOCKS, 32'h0000_0077);
      check_register(ADDRESS_NUM_BLOCKS, 32'h0000_0077, "read in the cycle of a write");
    join
    w_start = w_count;
    s_axi_wdata = 32'h0000_0078;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (w_count == w_start) axi_point();
    s_axi_wvalid = 1'b0;
    axi_point();
    aw_start = aw_count;
    ar_start = ar_count;
    s_axi_awaddr = ADDRESS_NUM_BLOCKS;
    s_axi_awvalid = 1'b1;
    s_axi_araddr = ADDRESS_NUM_BLOCKS;
    s_axi_arvalid = 1'b1;
    repeat (30) begin
      axi_point();
      if (aw_count != aw_start) s_axi_awvalid = 1'b0;
      if (ar_count != ar_start) s_axi_arvalid = 1'b0;
    end
    if (s_axi_awvalid || s_axi_arvalid || r_count != ar_count || b_count != aw_count) begin
      fail("write completed by its AW together with a read not answered");
      s_axi_awvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end else if (r_data_seen !== 32'h0000_0078 || r_resp_seen !== OKAY || b_resp_seen !== OKAY) begin
      fail($sformatf("read with the AW that completes a write returned %08h (%02b), expected 00000078",
                     r_data_seen, r_resp_seen));
    end

    // back to back
    for (int value = 1; value <= 4; value++) begin
      write_register(ADDRESS_NUM_BLOCKS, value);
      check_register(ADDRESS_NUM_BLOCKS, value, "back-to-back write and read");
    end

    // held responses and a second request while one is outstanding
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    aw_start = aw_count;
    w_start = w_count;
    ar_start = ar_count;
    s_axi_awaddr = ADDRESS_NUM_BLOCKS;
    s_axi_wdata = 32'h0000_0101;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDRESS_ID;
    s_axi_arvalid = 1'b1;
    repeat (20) begin
      axi_point();
      if (aw_count != aw_start) s_axi_awvalid = 1'b0;
      if (w_count != w_start) s_axi_wvalid = 1'b0;
      if (ar_count != ar_start) s_axi_arvalid = 1'b0;
    end
    if (aw_count != aw_start + 1 || w_count != w_start + 1 || ar_count != ar_start + 1) begin
      fail("write and read with held responses not accepted");
    end
    s_axi_wdata = 32'h0000_0202;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDRESS_NUM_BLOCKS;
    s_axi_arvalid = 1'b1;
    repeat (10) axi_point();
    if (aw_count != aw_start + 1 || w_count != w_start + 1 || ar_count != ar_start + 1) begin
      fail("second request accepted while a response was held");
    end
    if (!s_axi_bvalid || !s_axi_rvalid) begin
      fail("held responses not presented");
    end else if (s_axi_rdata !== ID_VALUE || s_axi_rresp !== OKAY || s_axi_bresp !== OKAY) begin
      fail($sformatf("held responses: bresp %02b rresp %02b rdata %08h", s_axi_bresp, s_axi_rresp,
                     s_axi_rdata));
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (20) begin
      axi_point();
      if (aw_count == aw_start + 2) s_axi_awvalid = 1'b0;
      if (w_count == w_start + 2) s_axi_wvalid = 1'b0;
      if (ar_count == ar_start + 2) s_axi_arvalid = 1'b0;
    end
    if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) begin
      fail("second request not accepted after the held responses");
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end
    check_register(ADDRESS_NUM_BLOCKS, 32'h0000_0202, "after the second write");

    // START with NUM_BLOCKS 0 refused
    load_case("one_block");
    arm_streams();
    write_register(ADDRESS_NUM_BLOCKS, 32'h0);
    write_register(ADDRESS_CTRL, 32'h1);
    check_register(ADDRESS_ERROR, ERROR_START_ZERO, "START with NUM_BLOCKS 0");
    check_idle(60, "START with NUM_BLOCKS 0");
    write_register(ADDRESS_ERROR, 32'hFFFF_FFFF, 4'b0000);
    check_register(ADDRESS_ERROR, ERROR_START_ZERO, "ERROR after a write with no strobe");
    write_register(ADDRESS_ERROR, ERROR_START_BUSY);
    check_register(ADDRESS_ERROR, ERROR_START_ZERO, "ERROR after clearing the other bit");
    write_register(ADDRESS_ERROR, ERROR_START_ZERO);
    check_register(ADDRESS_ERROR, 32'h0, "ERROR after W1C");

    // START then STATUS at once, a refused START while busy, NUM_BLOCKS while busy
    start_job("one_block");
    check_register(ADDRESS_STATUS, STATUS_BUSY, "STATUS right after START");
    check_register(ADDRESS_ERROR, 32'h0, "ERROR right after START");
    wait_act_beats(100, 2000);
    read_register(ADDRESS_CYCLES, first);
    write_register(ADDRESS_NUM_BLOCKS, 32'h2);
    write_register(ADDRESS_CTRL, 32'h1);
    check_register(ADDRESS_ERROR, ERROR_START_BUSY, "START while BUSY");
    check_register(ADDRESS_NUM_BLOCKS, 32'h2, "NUM_BLOCKS written while BUSY");
    read_register(ADDRESS_CYCLES, data);
    if (data <= first) begin
      fail($sformatf("CYCLES did not advance in a job: %0d then %0d", first, data));
    end
    finish_job(4000);

    // DONE sticky and W1C, refused START keeps DONE
    check_register(ADDRESS_STATUS, STATUS_DONE, "DONE stays set");
    write_register(ADDRESS_STATUS, 32'h0);
    write_register(ADDRESS_STATUS, STATUS_DONE, 4'b1110);
    check_register(ADDRESS_STATUS, STATUS_DONE, "DONE after writes of 0");
    write_register(ADDRESS_NUM_BLOCKS, 32'h0);
    write_register(ADDRESS_CTRL, 32'h1);
    check_register(ADDRESS_STATUS, STATUS_DONE, "DONE after a refused START");
    check_register(ADDRESS_ERROR, ERROR_START_BUSY | ERROR_START_ZERO, "both refusals");
    write_register(ADDRESS_NUM_BLOCKS, 32'h2);
    write_register(ADDRESS_ERROR, 32'hFFFF_FFFF);
    check_register(ADDRESS_ERROR, 32'h0, "ERROR cleared");

    // the NUM_BLOCKS written while busy starts a two-block job; the accepted START clears DONE
    start_job("mixed", 1'b0);
    check_register(ADDRESS_STATUS, STATUS_BUSY, "STATUS after a START with DONE set");
    finish_job(5000);
    write_register(ADDRESS_STATUS, STATUS_DONE);
    check_register(ADDRESS_STATUS, 32'h0, "DONE after W1C");
    check_register(ADDRESS_ERROR, 32'h0, "ERROR after the second job");
  endtask

  initial begin
    // The design's assertions are held off until the first reset has defined its state, because a gate-level
    // run starts every register at random.
    $assertoff;
    error_count = 0;
    clk_count = 0;
    checks_on = 1'b0;
    job_open = 1'b0;
    stream_epoch = 0;
    act_on = 1'b0;
    grad_on = 1'b0;
    act_total = 0;
    grad_total = 0;
    act_flow = FLOW_ALWAYS;
    grad_flow = FLOW_ALWAYS;
    act_every = 1;
    grad_every = 1;
    act_burst_percent = 100;
    grad_burst_percent = 100;
    result_flow = FLOW_ALWAYS;
    result_ready_percent = 100;
    result_hold = 1'b0;
    start_cycle = 0;
    act_index = 0;
    grad_index = 0;
    result_index = 0;
    act_first_cycle = 0;
    result_last_cycle = 0;
    rst_low_edges = 0;
    act_epoch_seen = 0;
    grad_epoch_seen = 0;
    result_epoch_seen = 0;
    act_wait = 0;
    grad_wait = 0;
    result_held = 1'b0;
    result_held_data = '0;
    result_held_last = 1'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    axi_reset_count = 0;
    axi_low_edges = 0;
    aw_cycle = 0;
    w_cycle = 0;
    b_resp_seen = 2'b00;
    r_resp_seen = 2'b00;
    r_data_seen = 32'h0;
    b_held = 1'b0;
    b_held_resp = 2'b00;
    r_held = 1'b0;
    r_held_resp = 2'b00;
    r_held_data = 32'h0;
    case_blocks = 1;
    case_name = "";

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    s_act_valid = 1'b0;
    s_act_data = '0;
    s_grad_valid = 1'b0;
    s_grad_data = '0;
    m_res_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    act_random = xorshift(32'h1234_5678 ^ seed);
    grad_random = xorshift(32'h8765_4321 ^ seed);
    result_random = xorshift(32'h0F1E_2D3C ^ seed);
    watchdog_cycles = 40000;

    clocks(8);
    $asserton;
    axi_before_edge();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    axi_point();
    clocks(4);
    checks_on = 1'b1;

    case (test_name)
      "workload", "core_reset", "axi_reset", "registers": watchdog_cycles = 9000;
      "one_block", "specials": watchdog_cycles = 4000;
      default: watchdog_cycles = 8000;
    endcase

    case (test_name)
      "workload": test_workload();
      "one_block": test_one_block();
      "backpressure": test_backpressure();
      "bursty": test_bursty();
      "slow_gradient": test_slow_gradient();
      "specials": test_specials();
      "core_reset": test_core_reset();
      "reset_stall": test_reset_stall();
      "axi_reset": test_axi_reset();
      "registers": test_registers();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase

    clocks(20);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
