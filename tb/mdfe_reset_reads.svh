// STATUS reads around resets of either domain, run reset_reads

  // The copy's reset is released within 4 reg_clk edges of the later reset pin, and one status round
  // trip (3 reg_clk and 3 clk edges each way) can end under that reset and be lost. The next copy then
  // lands within 9 more cycles and the read is seen 2 edges later, 15 in all, so 20 leaves a margin.
  localparam int READ_WAIT_BOUND = 20;
  localparam realtime NEVER = 1.0e15;

  realtime event_time;
  realtime core_fall_time;
  realtime resets_high_time;
  realtime crossing_ack_time;
  logic [31:0] state_before;
  stream_item reload;
  string read_case;
  bit reads_stop;
  bit command_due;
  bit write_due;
  bit clear_due;
  int clear_reads;
  int reads_judged;
  int read_wait_most;

  realtime clk_rise_time;
  realtime clk_rise_before;

  always @(posedge clk) begin
    clk_rise_before = clk_rise_time;
    clk_rise_time = $realtime;
  end

  // reset edges of the event under test
  always @(negedge rst_n or negedge reg_rst_n) if (event_time > $realtime) event_time = $realtime;
  always @(negedge rst_n) if (core_fall_time > $realtime) core_fall_time = $realtime;
  always @(posedge rst_n or posedge reg_rst_n) if (rst_n && reg_rst_n) resets_high_time = $realtime;

  // STATUS of an idle core as the bench's model has it
  function automatic logic [31:0] status_expected();
    logic [31:0] expected;
    expected = sticky_expected & 32'h0000_7F00;
    expected[STATUS_APPLY_PENDING] = staged_valid || applies.size() > 0;
    expected[STATUS_WEIGHTS_INVALID] = weights_invalid_expected;
    expected[31:16] = 16'(model.frame_count);
    return expected;
  endfunction

  task automatic event_arm(input string name);
    read_case = name;
    event_time = NEVER;
    core_fall_time = NEVER;
    reload = null;
    clear_reads = 0;
  endtask

  // The bench's pin checks on clk would race the design if rst_n fell on a rising edge of clk, so such
  // a fall is moved 0.07 ns later.
  task automatic core_reset_assert_clear();
    realtime since;
    since = $realtime - clk_rise_time;
    if (since < 0.05 || since > clk_rise_time - clk_rise_before - 0.05) #(0.07);
    core_reset_assert();
  endtask

  // Both resets, the second of each pair delay ns after the first, from offset ns after a reg_clk edge
  task automatic resets_both(input bit register_first, input real offset, input real delay);
    @(posedge reg_clk);
    #(offset);
    if (register_first) reg_reset_assert();
    else core_reset_assert_clear();
    #(delay);
    if (register_first) core_reset_assert_clear();
    else reg_reset_assert();
    #(200.0);
    @(posedge reg_clk);
    #(offset);
    if (register_first) reg_reset_release();
    else core_reset_release();
    #(delay);
    if (register_first) core_reset_release();
    else reg_reset_release();
  endtask

  // One STATUS read, held through a register reset, with the reg_clk edge that captured it
  task automatic status_sample(output logic [31:0] status, output realtime request_time,
                               output realtime capture_time, output longint capture_cycle);
    realtime edge_time;
    realtime last_edge_time;
    longint edge_cycle;
    longint last_edge_cycle;
    int cycles;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    if ($realtime != reg_last_ack_time) begin
      @(posedge reg_clk);
      #(1.0);
    end
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_STATUS;
    reg_wdata = 32'(next_random());
    reg_request_count++;
    reg_request_drive_time = $realtime;
    request_time = $realtime;
    status = 'x;
    capture_time = 0;
    capture_cycle = 0;
    last_edge_time = $realtime;
    last_edge_cycle = cycle;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      edge_time = $realtime;
      edge_cycle = cycle;
      #(1.0);
      cycles++;
      if (ack_sampled && reg_rst_n) begin
        status = rdata_sampled;
        capture_time = last_edge_time;
        capture_cycle = last_edge_cycle;
        break;
      end
      if (cycles > REG_TIMEOUT) begin
        fail($sformatf("%s: STATUS read not acknowledged in %0d cycles", read_case, REG_TIMEOUT));
        break;
      end
      last_edge_time = edge_time;
      last_edge_cycle = edge_cycle;
    end
    reg_req = 1'b0;
    reg_last_ack_time = $realtime;
    reg_busy = 1'b0;
  endtask

  // Every read is the state before the reset, the reset value with core_reset set, or the core's
  // state after the reset, and waits no longer than the bound
  function automatic void status_judge(logic [31:0] status, realtime request_time, realtime capture_time,
                                       longint capture_cycle);
    logic [31:0] mask;
    logic [31:0] after;
    logic [31:0] reset_value;
    realtime start;
    int waited;
    reads_judged++;

    // wait from the request, or from the release of a reset met on the way, to the cycle with reg_ack
    start = request_time;
    if (resets_high_time > request_time && resets_high_time < capture_time) start = resets_high_time;
    waited = $ceil((capture_time - start) / reg_period_ns) + 1;
    if (waited > read_wait_most) read_wait_most = waited;
    if (waited > READ_WAIT_BOUND)
      fail($sformatf("%s: STATUS read acknowledged %0d reg_clk cycles after its request and both resets high, bound %0d",
                     read_case, waited, READ_WAIT_BOUND));

    // command_busy stays live for a few cycles after a crossing's acknowledge
    mask = 32'hFFFF_FFFF;
    if (capture_time < crossing_ack_time + 10 * reg_period_ns) mask[STATUS_COMMAND_BUSY] = 1'b0;

    // weights_invalid may lag the reload by one status copy
    if (reload != null && reload.last_cycle != 0 && capture_cycle < reload.last_cycle + 80)
      mask[STATUS_WEIGHTS_INVALID] = 1'b0;

    reset_value = 32'h0000_0041;
    reset_value[STATUS_COMMAND_DROPPED] = sticky_expected[STATUS_COMMAND_DROPPED];
    after = status_expected();

    if (capture_time < event_time) begin
      if ((status & mask) !== (state_before & mask))
        fail($sformatf("%s: STATUS %h before the reset, expected %h", read_case, status, state_before));
    end else if (status[STATUS_CORE_RESET]) begin
      if (capture_time < core_fall_time)
        fail($sformatf("%s: STATUS %h shows core_reset without a core reset", read_case, status));
      else if ((status & mask) !== (reset_value & mask))
        fail($sformatf("%s: STATUS %h with core_reset 1 is not the reset value %h", read_case, status, reset_value));
    end else begin
      if (capture_cycle < clear_check_until) clear_reads++;
      // The core reset is seen at the first or the second reg_clk edge after the fall, as the two
      // registers that sample it resolve, so a read captured up to the second edge may show the state
      // before the reset
      if (capture_time > core_fall_time && capture_time <= core_fall_time + 2 * reg_period_ns) begin
        if ((status & mask) !== (state_before & mask))
          fail($sformatf("%s: STATUS %h captured %0.1f ns after the rst_n fall is neither the state before %h nor the reset value",
                         read_case, status, capture_time - core_fall_time, state_before));
      end else if ((status & mask) !== (after & mask)) begin
        if (!status[STATUS_WEIGHTS_INVALID] && capture_cycle < clear_check_until)
          fail($sformatf("%s: STATUS %h shows core_reset 0 and weights_invalid 0 during the memory clear",
                         read_case, status));
        else
          fail($sformatf("%s: STATUS %h with core_reset 0 is not the core's state after the reset, %h",
                         read_case, status, after));
      end
    end
  endfunction

  task automatic status_read_judged(output logic [31:0] status);
    realtime request_time;
    realtime capture_time;
    longint capture_cycle;
    status_sample(status, request_time, capture_time, capture_cycle);
    if (capture_time != 0) status_judge(status, request_time, capture_time, capture_cycle);
  endtask

  // STATUS write or clear-flags command, held to the bound of the other runs: 11 reg_clk cycles for a
  // crossing to the core, 3 for a write that stays in the register domain
  task automatic flag_clear_timed(input bit by_command, input logic [31:0] bits);
    logic [31:0] read_data;
    int cycles;
    bit aborted;
    int bound;
    bound = (by_command ? |bits[3:0] : |bits[14:9]) ? 11 : 3;
    reg_transfer(1'b1, by_command ? ADDR_COMMAND : ADDR_STATUS, bits, read_data, cycles, aborted, HOST_RESET);
    crossing_ack_time = $realtime;
    if (by_command && bits[COMMAND_CLEAR_FLAGS]) sticky_expected[14:8] = 7'd0;
    if (!by_command) sticky_expected[14:8] = sticky_expected[14:8] & ~bits[14:8];
    if (cycles > bound)
      fail($sformatf("%s: %s %h took %0d reg_clk cycles while STATUS reads wait, bound %0d", read_case,
                     by_command ? "COMMAND write" : "STATUS write", bits, cycles, bound));
  endtask

  // Back-to-back STATUS reads, with a command, a write or a flag clear slipped in when due
  task automatic status_reads();
    logic [31:0] status;
    while (!reads_stop) begin
      if (command_due) begin
        command_due = 1'b0;
        if (!core_in_reset) bench_fault($sformatf("%s: command meant for the core reset came after it", read_case));
        command(4'b0010);
      end
      if (write_due) begin
        write_due = 1'b0;
        reg_write(ADDR_BEAM_SHIFT, 32'(random_range(10, 14)));
        reg_read_check(ADDR_BEAM_SHIFT);
      end
      if (clear_due) begin
        clear_due = 1'b0;
        flag_clear_timed(1'b0, 32'h0000_0100);
      end
      status_read_judged(status);
    end
  endtask

  // Core flags set and the copy settled
  task automatic flags_set(input string when, input bit with_stray = 1'b1);
    if (!sticky_expected[STATUS_WEIGHT_ERROR]) void'(push_weights(300, 0, 4, 3));
    if (with_stray) stray_flag();
    repeat (20) @(posedge reg_clk);
    state_before = status_expected();
    status_check(when, 32'hFFFF_FFFF, state_before);
  endtask

  // Reads from the request before the reset until the weights reloaded after it have reached STATUS.
  // A command into the core reset holds it 400 ns, so that the command lands inside it.
  task automatic reads_through(input bit both, input real phase, input bit command_into_reset, input bit clear_after,
                               input bit register_first, input real offset, input real delay);
    int requests_before;
    requests_before = reg_request_count;
    reads_stop = 1'b0;
    fork
      status_reads();
      begin
        wait (reg_request_count != requests_before);
        #(phase);
        if (both) begin
          resets_both(register_first, offset, delay);
        end else begin
          core_reset_assert_clear();
          if (command_into_reset) begin
            repeat (4) @(posedge reg_clk);
            command_due = 1'b1;
            #(320.0);
          end else begin
            #(200.0);
          end
          core_reset_release();
        end

        // writes while the first reads after the reset wait
        write_due = !clear_after;
        clear_due = clear_after;
        reload = push_weights_complete(0, 1);
        while (reload.last_cycle == 0) @(posedge clk);
        repeat (40) @(posedge reg_clk);
        reads_stop = 1'b1;
      end
    join
    if (clear_reads == 0) bench_fault($sformatf("%s: no STATUS read with core_reset 0 in the memory clear", read_case));
  endtask

  task automatic test_reset_reads();
    logic [31:0] status;
    real phases [14];
    // The run goes on into the reset ordering cases, so this bound covers them too
    fork watchdog(6.0e6); join_none
    reads_judged = 0;
    read_wait_most = 0;
    crossing_ack_time = -1000.0;
    command_due = 1'b0;
    write_due = 1'b0;
    clear_due = 1'b0;
    phases = '{0.5, 9.0, 18.5, 18.9, 19.1, 19.5, 28.0, 38.5, 38.9, 39.1, 39.5, 48.0, 58.5, 58.9};

    // power-up, reads through the memory clear and the weight load
    event_arm("power-up");
    event_time = 0.0;
    core_fall_time = 0.0;
    reload = push_weights_complete(0, WEIGHT_ROWS);
    reads_stop = 1'b0;
    fork
      status_reads();
      begin
        while (reload.last_cycle == 0) @(posedge clk);
        repeat (40) @(posedge reg_clk);
        reads_stop = 1'b1;
      end
    join
    if (clear_reads == 0) bench_fault("power-up: no STATUS read with core_reset 0 in the memory clear");

    // a frame for the frame count
    void'(push_cube(STYLE_DOPPLER));
    wait_outputs_done();

    // Register reset alone: a read held through it, then first reads 0 to 3 cycles after it, then a
    // flag clear or a clear-flags command at once. The first read shows the core's flags and frame
    // count, and the host clears what it saw and finds nothing left.
    for (int step = 0; step < 8; step++) begin
      logic [31:0] first;
      logic [31:0] seen;
      int requests_before;
      // Steps 4 and 5 set stray_beat just before the reset, after the last status copy, so that only a
      // copy taken after the reset shows it
      flags_set($sformatf("before reg_rst_n alone %0d", step), !(step inside {4, 5}));
      event_arm($sformatf("reg_rst_n alone %0d, first read", step));
      if (step < 2) begin
        requests_before = reg_request_count;
        fork
          status_read_judged(first);
          begin
            wait (reg_request_count != requests_before);
            #(3.0 + 20.0 * real'(step));
            reg_reset_assert();
            #(160.0);
            reg_reset_release();
          end
        join
      end else begin
        if (step inside {4, 5}) stray_flag();
        @(posedge reg_clk);
        #(1.0 + 2.3 * real'(step));
        reg_reset_assert();
        #(160.0);
        reg_reset_release();
        repeat (step % 4) @(posedge reg_clk);
        if (step == 6) begin
          flag_clear_timed(1'b0, 32'h0000_1000);
          reg_write(ADDR_BEAM_SHIFT, 32'd12);
        end
        if (step == 7) flag_clear_timed(1'b1, 32'h0000_0008);
        status_read_judged(first);
      end
      read_case = $sformatf("reg_rst_n alone %0d, later reads", step);
      seen = first & 32'h0000_7E00;
      if (seen != 0) flag_clear_timed(1'b0, seen);
      status_read_judged(status);
      if (status[14:9] != 6'd0)
        fail($sformatf("%s: STATUS %h still shows flags after the host cleared those of the first read, %h", read_case,
                       status, first));
      repeat (2) status_read_judged(status);
      reg_read_check(ADDR_BEAM_SHIFT);
    end

    // Core reset alone at phases around a read, from 0.5 ns after its request to 0.1 ns before the edge
    // that shows its acknowledge, and 0.1 ns either side of the edges that register and capture it.
    // Odd steps write a command into the reset, so that command_dropped is set in the reset value, and
    // every fourth clears it again as the core leaves the reset.
    for (int step = 0; step < 14; step++) begin
      flags_set($sformatf("before rst_n alone %0d", step));
      event_arm($sformatf("rst_n alone %0.1f ns into a read", phases[step]));
      reads_through(1'b0, phases[step], step % 2 == 1, step % 4 == 1, 1'b0, 0.0, 0.0);
    end

    // Both resets in both orders, across a reg_clk edge, within one cycle and at once
    for (int step = 0; step < 6; step++) begin
      bit register_first;
      real offset;
      real delay;
      register_first = step % 2 == 0;
      offset = step < 2 ? 19.0 : step < 4 ? 1.5 : 8.0;
      delay = step < 2 ? 2.0 : step < 4 ? 17.0 : 0.0;
      flags_set($sformatf("before both resets %0d", step));
      event_arm($sformatf("both resets, %s first, %0.0f ns apart", register_first ? "reg_rst_n" : "rst_n", delay));
      reads_through(1'b1, 5.5 + 7.0 * real'(step), 1'b0, 1'b0, register_first, offset, delay);
    end

    read_case = "reset_reads end";
    $display("reset_reads: %0d STATUS reads judged, longest wait %0d reg_clk cycles, bound %0d", reads_judged,
             read_wait_most, READ_WAIT_BOUND);
  endtask
