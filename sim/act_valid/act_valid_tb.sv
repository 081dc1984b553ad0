module act_valid_tb;

  import wge_pkg::*;

  localparam int WORDS = 128;
  localparam int SLICES = WORDS * SLICES_PER_WORD;
  localparam int WORDS_PER_GROUP = 32;
  localparam int SLOT_CYCLES = 4;
  localparam int COPIES = 2;

  // inputs shared by every tile, act_valid aside
  logic                  clk;
  logic                  rst_n;
  logic                  adv;
  logic [ACT_WIDTH-1:0]  act_word;
  logic                  act_load;
  logic                  act_first;
  logic                  act_valid;
  logic [GRAD_WIDTH-1:0] grad_data;
  logic [1:0]            grad_addr;
  logic                  grad_we;
  logic [PSUM_WIDTH-1:0] psum_in;

  // Copy 0 is the tile under test and copy 1 the tile with act_valid forced high. Both see act_valid low on the
  // chosen words, and the reference tile sees it high throughout.
  logic [PSUM_WIDTH-1:0] psum_out [COPIES];
  logic                  psum_out_valid [COPIES];
  logic [PSUM_WIDTH-1:0] reference_psum_out;
  logic                  reference_psum_out_valid;
  logic [3:0]            scan_out [COPIES + 1];

  wge_tile_test test (
    .psum_in        (psum_in),
    .psum_in_valid  (1'b1),
    .scan_in        (4'h0),
    .psum_out       (psum_out[0]),
    .psum_out_valid (psum_out_valid[0]),
    .scan_out       (scan_out[0]),
    .clk            (clk),
    .rst_n          (rst_n),
    .adv            (adv),
    .scan_en        (1'b0),
    .act_word       (act_word),
    .act_load       (act_load),
    .act_first      (act_first),
    .act_valid      (act_valid),
    .grad_data      (grad_data),
    .grad_addr      (grad_addr),
    .grad_we        (grad_we)
  );

  wge_tile_forced forced (
    .psum_in        (psum_in),
    .psum_in_valid  (1'b1),
    .scan_in        (4'h0),
    .psum_out       (psum_out[1]),
    .psum_out_valid (psum_out_valid[1]),
    .scan_out       (scan_out[1]),
    .clk            (clk),
    .rst_n          (rst_n),
    .adv            (adv),
    .scan_en        (1'b0),
    .act_word       (act_word),
    .act_load       (act_load),
    .act_first      (act_first),
    .act_valid      (act_valid),
    .grad_data      (grad_data),
    .grad_addr      (grad_addr),
    .grad_we        (grad_we)
  );

  wge_tile reference (
    .psum_in        (psum_in),
    .psum_in_valid  (1'b1),
    .scan_in        (4'h0),
    .psum_out       (reference_psum_out),
    .psum_out_valid (reference_psum_out_valid),
    .scan_out       (scan_out[2]),
    .clk            (clk),
    .rst_n          (rst_n),
    .adv            (adv),
    .scan_en        (1'b0),
    .act_word       (act_word),
    .act_load       (act_load),
    .act_first      (act_first),
    .act_valid      (1'b1),
    .grad_data      (grad_data),
    .grad_addr      (grad_addr),
    .grad_we        (grad_we)
  );

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // 37 is odd, so w * 37 mod 128 visits every word once and exactly 37 words fall below 37
  function automatic bit word_low(input int word);
    return (word * 37) % WORDS < 37;
  endfunction

  logic [31:0] random;

  function automatic logic [ACT_WIDTH-1:0] random_word();
    logic [ACT_WIDTH-1:0] word;
    for (int part = 0; part < ACT_WIDTH / 32; part++) begin
      random = xorshift(random);
      word[32 * part +: 32] = random & 32'hBFBF_BFBF;
    end
    return word;
  endfunction

  function automatic logic [GRAD_WIDTH-1:0] random_gradient();
    logic [GRAD_WIDTH-1:0] word;
    for (int part = 0; part < GRAD_WIDTH / 32; part++) begin
      random = xorshift(random);
      word[32 * part +: 32] = random & 32'hBFBF_BFBF;
    end
    return word;
  endfunction

  initial begin
    clk = 1'b0;
    forever #0.4445ns clk = ~clk;
  end

  // slices in the order in which the reference tile sends them
  int slice;
  int low_words;
  int quiet [COPIES];
  int wrongly_valid [COPIES];
  int valid [COPIES];
  int equal [COPIES];
  int differing [COPIES];
  int missing [COPIES];
  int stray [COPIES];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        if (!reference_psum_out_valid) begin
          if (psum_out_valid[copy] !== 1'b0) stray[copy]++;
        end else if (slice < SLICES && word_low(slice / SLICES_PER_WORD)) begin
          if (psum_out_valid[copy] === 1'b0) quiet[copy]++;
          else wrongly_valid[copy]++;
        end else if (psum_out_valid[copy] !== 1'b1) begin
          missing[copy]++;
        end else begin
          valid[copy]++;
          if (psum_out[copy] === reference_psum_out) equal[copy]++;
          else differing[copy]++;
        end
      end
      if (reference_psum_out_valid) slice <= slice + 1;
    end
  end

  initial begin
    string names [COPIES] = '{"test", "forced"};
    random = 32'h1234_5678;
    slice = 0;
    low_words = 0;
    adv = 1'b1;
    rst_n = 1'b0;
    act_word = '0;
    act_load = 1'b0;
    act_first = 1'b0;
    act_valid = 1'b0;
    grad_data = '0;
    grad_addr = '0;
    grad_we = 1'b0;
    psum_in = '0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // gradients of group 0
    for (int address = 0; address < 4; address++) begin
      grad_we = 1'b1;
      grad_addr = 2'(address);
      grad_data = random_gradient();
      @(negedge clk);
    end
    grad_we = 1'b0;

    // One word every four cycles, with its data in the cycle after act_load. The next group's gradients are
    // written after this group's first word has swapped them in.
    for (int word = 0; word < WORDS; word++) begin
      for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
        act_load = cycle == 0;
        act_first = cycle == 0 && word % WORDS_PER_GROUP == 0;
        random = xorshift(random);
        act_valid = cycle == 0 ? !word_low(word) : random[7];
        act_word = cycle == 1 ? random_word() : ~random_word();
        psum_in = PSUM_WIDTH'(random_word());
        grad_we = word % WORDS_PER_GROUP == 2 && word / WORDS_PER_GROUP < 3;
        grad_addr = 2'(cycle);
        grad_data = random_gradient();
        if (cycle == 0 && word_low(word)) low_words++;
        @(negedge clk);
      end
    end
    act_load = 1'b0;
    act_first = 1'b0;
    grad_we = 1'b0;
    repeat (40) begin
      psum_in = PSUM_WIDTH'(random_word());
      @(negedge clk);
    end

    $display("ACT_VALID reference words %0d low %0d slices %0d sent %0d", WORDS, low_words, SLICES, slice);
    for (int copy = 0; copy < COPIES; copy++) begin
      $display("ACT_VALID %0s quiet %0d wrongly_valid %0d valid %0d equal %0d differing %0d missing %0d stray %0d",
               names[copy], quiet[copy], wrongly_valid[copy], valid[copy], equal[copy], differing[copy],
               missing[copy], stray[copy]);
    end
    $finish;
  end

endmodule
