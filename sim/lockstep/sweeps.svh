  // directed runs of the lockstep simulation
  int sweep_resets;
  int random_jobs;

  task automatic sweep_reset(input int length, input string where);
    sweep_resets++;
    note($sformatf("core reset %0d, %0d cycles, %0s", sweep_resets, length, where));
    core_reset_pulse(length);
  endtask

  // The START write is issued without opening the job, because axi_write would open it again after the reset
  // while it waits for the response. The job is opened here at the edge that takes both channels.
  task automatic reset_after_start(input int length, input int delay);
    logic [1:0] response;
    bit completed;
    int aw_start;
    int w_start;
    load_case("one_block");
    arm_streams();
    write_register(ADDRESS_NUM_BLOCKS, case_blocks);
    aw_start = aw_count;
    w_start = w_count;
    fork
      begin
        axi_write(ADDRESS_CTRL, 32'h1, 4'hF, ORDER_TOGETHER, 1'b0, response, completed);
        if (!completed) begin
          fail("START before a core reset was not answered");
        end
      end
      begin
        while (aw_count == aw_start || w_count == w_start) clocks(1);
        job_open = 1'b1;
        start_cycle = (aw_cycle > w_cycle) ? aw_cycle : w_cycle;
        clocks(delay);
        sweep_reset(length, $sformatf("%0d cycles after START", delay));
      end
    join
  endtask

  task automatic reset_after_last(input int length, input int delay);
    start_job("one_block");
    wait_job(4000);
    clocks(delay);
    sweep_reset(length, $sformatf("%0d cycles after m_res_last", delay));
  endtask

  task automatic test_reset_sweep();
    int lengths [8] = '{4, 5, 6, 7, 8, 11, 16, 37};
    int stalls [6] = '{4, 5, 8, 11, 16, 37};
    int index;

    // resets at the start and at the end of a job, each followed by a whole job
    foreach (lengths[l]) begin
      for (int delay = 0; delay < 15; delay++) begin
        reset_after_start(lengths[l], delay);
        reset_after_last(lengths[l], delay);
        run_job("one_block", 4000);
      end
    end

    // resets within a job, across the shadow loads of every group and the result stream
    index = 0;
    for (int count = 240; count <= 506; count += 7) begin
      start_job("one_block");
      wait_act_beats(count, 4000);
      sweep_reset(4 + index % 13, $sformatf("after %0d activation beats", count));
      index++;
    end
    for (int count = 1; count <= 481; count += 40) begin
      start_job("one_block");
      wait_result_beats(count, 4000);
      sweep_reset(4 + index % 13, $sformatf("after %0d result beats", count));
      index++;
    end
    grad_flow = FLOW_EVERY;
    grad_every = 4;
    for (int count = 300; count <= 971; count += 95) begin
      start_job("mixed");
      wait_act_beats(count, 8000);
      sweep_reset(4 + index % 13, $sformatf("after %0d activation beats of mixed, slow gradients", count));
      index++;
    end
    grad_flow = FLOW_ALWAYS;
    grad_every = 1;
    foreach (stalls[s]) begin
      start_job("mixed");
      wait_result_beats(40, 6000);
      result_hold = 1'b1;
      clocks(300);
      sweep_reset(stalls[s], "in a stalled last block");
      result_hold = 1'b0;
    end

    run_job("one_block", 4000);
    run_job("workload_b", 6000);
    note($sformatf("%0d core resets", sweep_resets));
  endtask

  // Random jobs carry no expected results, so only the comparison with the reference judges their data. The top
  // exponent bit of every byte is cleared so that no input is an infinity or a NaN.
  task automatic start_random_job(input int blocks);
    logic [31:0] state;
    logic [1:0] response;
    bit completed;
    random_jobs++;
    random_data = 1'b1;
    case_blocks = blocks;
    case_name = $sformatf("random_%0d", random_jobs);
    state = xorshift(32'h5EED_0000 ^ (seed << 8) ^ random_jobs);
    for (int index = 0; index < blocks * ACT_BEATS; index++) begin
      for (int word = 0; word < 8; word++) begin
        state = xorshift(state);
        act_memory[index][32 * word +: 32] = state & 32'hBFBF_BFBF;
      end
    end
    for (int index = 0; index < blocks * GRAD_BEATS; index++) begin
      for (int word = 0; word < 2; word++) begin
        state = xorshift(state);
        grad_memory[index][32 * word +: 32] = state & 32'hBFBF_BFBF;
      end
    end

    arm_streams();
    write_register(ADDRESS_NUM_BLOCKS, blocks);
    axi_write(ADDRESS_CTRL, 32'h1, 4'hF, ORDER_TOGETHER, 1'b1, response, completed);
    if (!completed || response !== OKAY) begin
      fail($sformatf("START of %0s answered %02b", case_name, response));
    end
    note($sformatf("job %0s started, %0d blocks", case_name, blocks));
  endtask

  task automatic test_ingress_sweep();
    int gaps [4] = '{2, 4, 6, 8};
    int sizes [2] = '{4, 6};
    int flows [6][4] = '{'{4, 70, 40, 80}, '{5, 50, 90, 60}, '{6, 90, 30, 70}, '{4, 30, 70, 90}, '{5, 80, 60, 40},
                         '{6, 60, 50, 85}};

    // activations up to two blocks ahead of the gradient loads
    grad_flow = FLOW_EVERY;
    foreach (gaps[g]) begin
      foreach (sizes[s]) begin
        grad_every = gaps[g];
        start_random_job(sizes[s]);
        finish_job(sizes[s] * GRAD_BEATS * gaps[g] + 4000);
      end
    end
    grad_flow = FLOW_ALWAYS;
    grad_every = 1;

    // random flows on all three streams
    act_flow = FLOW_RANDOM;
    grad_flow = FLOW_RANDOM;
    result_flow = FLOW_RANDOM;
    foreach (flows[f]) begin
      act_burst_percent = flows[f][1];
      grad_burst_percent = flows[f][2];
      result_ready_percent = flows[f][3];
      start_random_job(flows[f][0]);
      finish_job(30000);
    end
    act_flow = FLOW_ALWAYS;
    grad_flow = FLOW_ALWAYS;
    result_flow = FLOW_ALWAYS;

    // result stream held in the last block
    start_random_job(5);
    wait_result_beats(100, 20000);
    result_hold = 1'b1;
    clocks(400);
    result_hold = 1'b0;
    finish_job(20000);

    // every stream always valid, then one activation beat every 2 cycles
    start_random_job(6);
    finish_job(20000);
    act_flow = FLOW_EVERY;
    act_every = 2;
    start_random_job(4);
    finish_job(20000);
    note($sformatf("%0d random jobs", random_jobs));
  endtask
