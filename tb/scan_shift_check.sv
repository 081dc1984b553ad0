module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 65536;
  localparam int TAIL_CYCLES = 512;

  int unsigned random_state [CHAINS];
  int          length [CHAINS];
  int          invert [CHAINS];
  bit          shifted_in [CHAINS][MAX_CYCLES];
  bit          shifted_out [CHAINS][MAX_CYCLES];
  int          cycles;
  int          cycle;
  bit          done;

  // expected chains from plusargs +length<c>=N +invert<c>=0|1
  initial begin
    string name;

    done = 1'b0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        length[chain] = -1;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        invert[chain] = -1;
      end
      if (length[chain] + TAIL_CYCLES > cycles) begin
        cycles = length[chain] + TAIL_CYCLES;
      end
      random_state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    if (cycles >= MAX_CYCLES) begin
      cycles = MAX_CYCLES - 1;
    end
  end

  // drive and sample at the falling edge; sample k is taken after k + 1 rising edges
  initial begin
    scan_in = '0;
    cycle = 0;
    @(negedge clk);
    forever begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        random_state[chain] = random_state[chain] ^ (random_state[chain] << 13);
        random_state[chain] = random_state[chain] ^ (random_state[chain] >> 17);
        random_state[chain] = random_state[chain] ^ (random_state[chain] << 5);
        shifted_in[chain][cycle] = random_state[chain][0];
        scan_in[chain] = random_state[chain][0];
      end
      if (cycle == cycles) begin
        done = 1'b1;
        break;
      end
      cycle++;
      @(negedge clk);
    end
  end

  function automatic int mismatches(int chain, int delay, int flip, int limit);
    int count = 0;
    for (int k = delay + 1; k <= cycles && count <= limit; k++) begin
      if (shifted_out[chain][k] != (shifted_in[chain][k - 1 - delay] ^ flip[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string sense(int flip);
    if (flip != 0) begin
      return "inverting";
    end
    return "not inverting";
  endfunction

  // A chain of N flip-flops returns in sample k the bit driven with sample k - N.
  function automatic bit judge(int chain);
    int errors;

    if (length[chain] < 0 || invert[chain] < 0) begin
      $display("chain %0d: no expected length or inversion given", chain);
      return 1'b0;
    end
    if (length[chain] + TAIL_CYCLES > cycles) begin
      $display("chain %0d: %0d flip-flops, longer than the testbench can shift", chain, length[chain]);
      return 1'b0;
    end
    errors = mismatches(chain, length[chain] - 1, invert[chain], cycles);
    if (errors == 0) begin
      $display("chain %0d: %0d flip-flops, %s, %0d bits compared, all equal", chain, length[chain],
               sense(invert[chain]), cycles - length[chain] + 1);
      return 1'b1;
    end
    $display("chain %0d: expected %0d flip-flops, %s; %0d of %0d bits differ", chain, length[chain],
             sense(invert[chain]), errors, cycles - length[chain] + 1);
    for (int other = 1; other <= cycles - TAIL_CYCLES / 2; other++) begin
      for (int flip = 0; flip < 2; flip++) begin
        if (mismatches(chain, other - 1, flip, 0) == 0) begin
          $display("chain %0d: behaves as %0d flip-flops, %s", chain, other, sense(flip));
          return 1'b0;
        end
      end
    end
    $display("chain %0d: matches no length", chain);
    return 1'b0;
  endfunction

  function automatic bit judge_all();
    bit passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      passed &= judge(chain);
    end
    return passed;
  endfunction

endmodule
