module wge_col
  import wge_pkg::*;
(
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [63:0] slice,
  input  logic [63:0] grad,
  output logic [31:0] result
);

  // stage clocks
  logic [6:1] stage_clk;

  for (genvar stage = 1; stage <= 6; stage++) begin : gate
    wge_icg u_icg (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // products
  logic       product_sign [ENTRIES];
  logic [5:0] product_exponent [ENTRIES];
  logic [6:0] product_significand [ENTRIES];
  logic       product_nan [ENTRIES];
  logic       product_inf [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : multiply
    wge_fp8_mul u_mul (
      .act         (slice[8 * e +: 8]),
      .grad        (grad[8 * e +: 8]),
      .sign        (product_sign[e]),
      .exponent    (product_exponent[e]),
      .significand (product_significand[e]),
      .nan         (product_nan[e]),
      .inf         (product_inf[e])
    );
  end

  // column specials
  logic any_nan;
  logic any_positive_inf;
  logic any_negative_inf;

  always_comb begin
    any_nan = 1'b0;
    any_positive_inf = 1'b0;
    any_negative_inf = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      any_nan = any_nan | product_nan[e];
      any_positive_inf = any_positive_inf | (product_inf[e] & ~product_sign[e]);
      any_negative_inf = any_negative_inf | (product_inf[e] & product_sign[e]);
    end
  end

  // stage 1
  logic       s1_sign [ENTRIES];
  logic [5:0] s1_exponent [ENTRIES];
  logic [6:0] s1_significand [ENTRIES];
  logic       s1_nan;
  logic       s1_positive_inf;
  logic       s1_negative_inf;

  always_ff @(posedge stage_clk[1]) begin
    for (int e = 0; e < ENTRIES; e++) begin
      s1_sign[e] <= product_sign[e];
      s1_exponent[e] <= product_exponent[e];
      s1_significand[e] <= product_significand[e];
    end
    s1_nan <= any_nan;
    s1_positive_inf <= any_positive_inf;
    s1_negative_inf <= any_negative_inf;
  end

  // maximum product exponent
  // A zero product, found by its zero significand, counts with exponent 0 (the smallest nonzero one is 2). The
  // larger exponent of each pair is found first, and the four pair maxima are then compared side by side. Of two
  // candidates, the later one stays only when it is strictly larger, so ties go to the earlier one and exactly one
  // winner is left.
  logic [5:0] live_exponent [ENTRIES];
  logic [5:0] pair_max [ENTRIES / 2];
  logic [ENTRIES / 2 - 1:0] winner;
  logic [5:0] max_exponent;

  for (genvar e = 0; e < ENTRIES; e++) begin : live
    assign live_exponent[e] = s1_significand[e] == 7'd0 ? 6'd0 : s1_exponent[e];
  end

  for (genvar pair = 0; pair < ENTRIES / 2; pair++) begin : pair_compare
    logic [5:0] first;
    logic [5:0] second;

    assign first = live_exponent[2 * pair];
    assign second = live_exponent[2 * pair + 1];
    assign pair_max[pair] = first > second ? first : second;
  end

  always_comb begin
    winner = '1;
    for (int i = 0; i < ENTRIES / 2; i++) begin
      for (int j = i + 1; j < ENTRIES / 2; j++) begin
        if (pair_max[i] >= pair_max[j]) begin
          winner[j] = 1'b0;
        end else begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    max_exponent = 6'd0;
    for (int i = 0; i < ENTRIES / 2; i++) begin
      max_exponent = max_exponent | (pair_max[i] & {6{winner[i]}});
    end
  end

  // stage 2
  // The maximum exponent feeds every alignment shifter of the column, so it is held twice, one copy for
  // entries 0 to 3 and one for entries 4 to 7. Both copies carry keep so that synthesis does not merge them.
  logic       s2_sign [ENTRIES];
  logic [5:0] s2_exponent [ENTRIES];
  logic [6:0] s2_significand [ENTRIES];
  (* keep *) logic [5:0] s2_max_exponent_low;
  (* keep *) logic [5:0] s2_max_exponent_high;
  logic       s2_nan;
  logic       s2_inf;
  logic       s2_inf_sign;

  (* keep *)
  always_ff @(posedge stage_clk[2]) begin
    s2_max_exponent_low <= max_exponent;
    s2_max_exponent_high <= max_exponent;
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int e = 0; e < ENTRIES; e++) begin
      s2_sign[e] <= s1_sign[e];
      s2_exponent[e] <= s1_exponent[e];
      s2_significand[e] <= s1_significand[e];
    end
    s2_nan <= s1_nan | (s1_positive_inf & s1_negative_inf);
    s2_inf <= s1_positive_inf | s1_negative_inf;
    s2_inf_sign <= s1_negative_inf;
  end

  // align, truncate and sign
  // Negative products enter as ones' complements. The missing ones are added back in a ninth row, which holds
  // the count of negative products minus one, so the rows add up to the sum minus one.
  logic [30:0] row [ENTRIES + 1];
  logic [3:0]  negative_count;

  for (genvar e = 0; e < ENTRIES; e++) begin : align
    logic [5:0]  distance;
    logic [26:0] aligned;

    if (e < ENTRIES / 2) begin : low
      assign distance = s2_max_exponent_low - s2_exponent[e];
    end else begin : high
      assign distance = s2_max_exponent_high - s2_exponent[e];
    end

    assign aligned = distance > 6'd26 ? 27'd0 : {s2_significand[e], 20'd0} >> distance;
    assign row[e] = s2_sign[e] ? ~{4'd0, aligned} : {4'd0, aligned};
  end

  always_comb begin
    negative_count = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      negative_count = negative_count + {3'd0, s2_sign[e]};
    end
  end

  assign row[ENTRIES] = {27'd0, negative_count} - 31'd1;

  // carry-save levels 1 and 2
  // The second level is split by the stage 3 register. Its first adder works in stage 3, and three rows of the
  // first level pass the register and meet the second adder in stage 4.
  logic [30:0] level1 [6];
  logic [30:0] level2 [4];

  wge_csa #(.WIDTH (31)) u_csa_1a (.x (row[0]), .y (row[1]), .z (row[2]), .sum (level1[0]), .carry (level1[1]));
  wge_csa #(.WIDTH (31)) u_csa_1b (.x (row[3]), .y (row[4]), .z (row[5]), .sum (level1[2]), .carry (level1[3]));
  wge_csa #(.WIDTH (31)) u_csa_1c (.x (row[6]), .y (row[7]), .z (row[8]), .sum (level1[4]), .carry (level1[5]));
  wge_csa #(.WIDTH (31)) u_csa_2a (.x (level1[0]), .y (level1[1]), .z (level1[2]), .sum (level2[0]), .carry (level2[1]));

  // stage 3
  logic [30:0] s3_row [5];
  logic [5:0]  s3_max_exponent;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;

  always_ff @(posedge stage_clk[3]) begin
    s3_row[0] <= level2[0];
    s3_row[1] <= level2[1];
    s3_row[2] <= level1[3];
    s3_row[3] <= level1[4];
    s3_row[4] <= level1[5];
    s3_max_exponent <= s2_max_exponent_low;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  // carry-save levels 2 to 4
  logic [30:0] level3 [3];
  logic [30:0] level4 [2];

  wge_csa #(.WIDTH (31)) u_csa_2b (.x (s3_row[2]), .y (s3_row[3]), .z (s3_row[4]), .sum (level2[2]), .carry (level2[3]));
  wge_csa #(.WIDTH (31)) u_csa_3 (.x (s3_row[0]), .y (s3_row[1]), .z (level2[2]), .sum (level3[0]), .carry (level3[1]));
  assign level3[2] = level2[3];
  wge_csa #(.WIDTH (31)) u_csa_4 (.x (level3[0]), .y (level3[1]), .z (level3[2]), .sum (level4[0]), .carry (level4[1]));

  // sum and sum minus one
  // The rows give the sum minus one, and the same addition with a carry in gives the sum. Stage 5 takes the
  // inverse of the sum minus one for a negative sum, so no negation follows the carry-propagate add. The sum of
  // eight truncated products is below 2^30 in magnitude, so bit 30 is the sign.
  logic [30:0] total;
  logic [30:0] total_minus_one;

  wge_add #(
    .WIDTH (31)
  ) u_add_total (
    .a         (level4[0]),
    .b         (level4[1]),
    .carry_in  (1'b1),
    .sum       (total),
    .carry_out ()
  );

  wge_add #(
    .WIDTH (31)
  ) u_add_minus (
    .a         (level4[0]),
    .b         (level4[1]),
    .carry_in  (1'b0),
    .sum       (total_minus_one),
    .carry_out ()
  );

  // stage 4
  logic [30:0] s4_total;
  logic [29:0] s4_total_minus_one;
  logic        s4_zero;
  logic [5:0]  s4_max_exponent;
  logic        s4_nan;
  logic        s4_inf;
  logic        s4_inf_sign;

  always_ff @(posedge stage_clk[4]) begin
    s4_total <= total;
    s4_total_minus_one <= total_minus_one[29:0];
    s4_zero <= total == 31'd0;
    s4_max_exponent <= s3_max_exponent;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
  end

  // magnitude and coarse normalisation
  // Bit 29 of the normalised magnitude has weight 2^(E - 24), E being the maximum product exponent with its
  // offset of 27, so the FP32 exponent is E + 103 minus the shift. It lies between 76 and 156, so no overflow
  // or underflow occurs. Stage 5 shifts by 16 or not at all, and the last four steps of the shift are left to
  // stage 6.
  logic [29:0] magnitude;
  logic [4:0]  leading_zeros;
  logic [29:0] coarse;
  logic [7:0]  result_exponent;

  assign magnitude = s4_total[30] ? ~s4_total_minus_one : s4_total[29:0];

  wge_lzc #(
    .WIDTH (30)
  ) u_lzc (
    .value (magnitude),
    .count (leading_zeros)
  );

  assign coarse = magnitude << {leading_zeros[4], 4'd0};
  assign result_exponent = {2'd0, s4_max_exponent} + 8'd103 - {3'd0, leading_zeros};

  // stage 5
  logic [29:0] s5_coarse;
  logic [3:0]  s5_fine_shift;
  logic [7:0]  s5_exponent;
  logic        s5_zero;
  logic        s5_sign;
  logic        s5_nan;
  logic        s5_inf;
  logic        s5_inf_sign;

  always_ff @(posedge stage_clk[5]) begin
    s5_coarse <= coarse;
    s5_fine_shift <= leading_zeros[3:0];
    s5_exponent <= result_exponent;
    s5_zero <= s4_zero;
    s5_sign <= s4_total[30];
    s5_nan <= s4_nan;
    s5_inf <= s4_inf;
    s5_inf_sign <= s4_inf_sign;
  end

  // fine normalisation
  logic [29:0] normalized;

  assign normalized = s5_coarse << s5_fine_shift;

  // round once to nearest even
  // The incremented value is formed beside the rounding decision and selected by it.
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [30:0] truncated;
  logic [30:0] incremented;
  logic [30:0] rounded;
  logic [31:0] column_result;

  assign guard = normalized[5];
  assign sticky = normalized[4:0] != 5'd0;
  assign round_up = guard & (sticky | normalized[6]);
  assign truncated = {s5_exponent, normalized[28:6]};

  wge_add #(
    .WIDTH (31)
  ) u_round (
    .a         (truncated),
    .b         (31'd0),
    .carry_in  (1'b1),
    .sum       (incremented),
    .carry_out ()
  );

  assign rounded = round_up ? incremented : truncated;

  always_comb begin
    if (s5_nan) begin
      column_result = 32'h7fc00000;
    end else if (s5_inf) begin
      column_result = {s5_inf_sign, 8'hff, 23'd0};
    end else if (s5_zero) begin
      column_result = 32'd0;
    end else begin
      column_result = {s5_sign, rounded};
    end
  end

  // stage 6
  logic [31:0] s6_result;

  always_ff @(posedge stage_clk[6]) begin
    s6_result <= column_result;
  end

  assign result = s6_result;

endmodule
