// Capture unit test

`timescale 1ns / 1ps

module tb_rtt_capture;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               mdm_valid = 1'b0;
  logic               mdm_ready;
  logic               mdm_first = 1'b0;
  logic [11:0]        mdm_i = '0;
  logic [11:0]        mdm_q = '0;
  logic [95:0]        mdm_seq = '0;
  logic               mdm_seq_long = 1'b0;
  logic [15:0]        mdm_offset = '0;
  logic               mdm_tick = 1'b0;
  logic               arm = 1'b0;
  logic               arm_set = 1'b0;
  logic [31:0]        turnaround = '0;
  logic [31:0]        group_delay = '0;
  logic               coarse_we = 1'b0;
  logic [31:0]        coarse_wdata = '0;
  logic [31:0]        coarse;
  logic [8:0]         step_count;
  logic               disarm;
  logic               done_counted;
  logic               frame;
  logic               free = 1'b1;
  logic               done = 1'b0;
  logic               done_pair = 1'b0;
  logic               cap_we;
  logic               cap_pair;
  logic [8:0]         cap_addr;
  logic [31:0]        cap_wdata;
  logic               cap_last;
  logic [95:0]        step_seq;
  logic               step_seq_long;
  logic [1:0]         pair_busy;
  logic [15:0]        ctx_offset0;
  logic [15:0]        ctx_offset1;
  logic               ctx_seq_long0;
  logic               ctx_seq_long1;
  logic [7:0]         ctx_index0;
  logic [7:0]         ctx_index1;
  logic signed [44:0] ctx_base0;
  logic signed [44:0] ctx_base1;

  rtt_capture dut (.*);

  always #4.255 clk = ~clk;

  int          errors = 0;
  int          cycle = 0;
  int          frames = 0;
  longint      ticks = 0;
  bit          tick_enable = 1'b0;
  int          tick_phase = 0;
  logic [31:0] written [2][400];
  int          last_cycle = -1;
  int          accept_cycle = -1;

  task automatic fail(input string text);
    $display("FAIL rtt_capture: %s at cycle %0d", text, cycle);
    errors++;
  endtask

  // Tick every 15th cycle and keep a model of the coarse counter
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (coarse_we) begin
        ticks = coarse_wdata;
      end else if (mdm_tick) begin
        ticks = (ticks + 1) % (64'd1 << 32);
      end
    end
    tick_phase = (tick_phase + 1) % 15;
    mdm_tick <= tick_enable && tick_phase == 0;
  end

  // Model the register file's ARM bit
  always @(posedge clk) begin
    if (disarm) arm <= 1'b0;
    if (frame) frames++;
  end

  // Check the capture writes and the start of the correlator
  always @(posedge clk) begin
    if (rst_n) begin
      if (cap_we) written[cap_pair][cap_addr] = cap_wdata;
      if (cap_last && !(accept_cycle == cycle - 1 && cap_addr == 9'd399)) fail("cap_last not in the cycle after sample 399");
      if (cap_last) last_cycle = cycle;
      if (mdm_valid && mdm_ready) accept_cycle = cycle;
    end
  end

  // Check that sample 399 is offered ready only with the correlator free
  logic free_before = 1'b1;
  always @(posedge clk) begin
    free_before <= free;
    if (rst_n && mdm_ready && dut.capturing && dut.index == 9'd399 && !free_before) fail("ready at sample 399 with the correlator busy");
  end

  // Offer one sample and wait for its transfer
  task automatic offer(input bit first, input int n, input logic [95:0] seq, input bit seq_long, input logic [15:0] offset);
    mdm_valid    <= 1'b1;
    mdm_first    <= first;
    mdm_i        <= 12'(n * 3 + 1);
    mdm_q        <= 12'(4095 - n);
    mdm_seq      <= seq;
    mdm_seq_long <= seq_long;
    mdm_offset   <= offset;
    do @(posedge clk); while (!mdm_ready);
    mdm_valid <= 1'b0;
    mdm_first <= 1'b0;
  endtask

  // Offer a step and return the coarse count of its first offer
  task automatic step(input int samples, input int gap, input logic [15:0] offset, output longint first_coarse);
    for (int n = 0; n < samples; n++) begin
      if (n == 0) begin
        @(negedge clk);
        first_coarse = ticks;
      end
      offer(n == 0, n, {3{32'(offset) * 32'h9E37_79B9}}, offset[0], offset);
      repeat (gap) @(posedge clk);
    end
  endtask

  function automatic longint expected_base(input longint c);
`ifdef BAD_INPUT
    return 2000 * c - longint'(turnaround) - longint'(group_delay) + 1;
`else
    return 2000 * c - longint'(turnaround) - longint'(group_delay);
`endif
  endfunction

  task automatic check_context(input bit pair, input logic [15:0] offset, input int index, input longint c, input string what);
    logic [15:0] got_offset;
    logic        got_long;
    logic [7:0]  got_index;
    longint      got_base;
    got_offset = pair ? ctx_offset1 : ctx_offset0;
    got_long   = pair ? ctx_seq_long1 : ctx_seq_long0;
    got_index  = pair ? ctx_index1 : ctx_index0;
    got_base   = pair ? longint'(ctx_base1) : longint'(ctx_base0);
    if (got_offset !== offset || got_long !== offset[0] || got_index !== 8'(index) || got_base != expected_base(c)) begin
      fail($sformatf("%s: context of pair %0d is offset %h long %b index %0d base %0d, expected %h %b %0d %0d",
                     what, pair, got_offset, got_long, got_index, got_base, offset, offset[0], index, expected_base(c)));
    end else begin
      $display("PASS rtt_capture: %s, pair %0d index %0d base %0d", what, pair, index, got_base);
    end
  endtask

  task automatic check_words(input bit pair, input int first_n, input string what);
    int wrong = 0;
    for (int n = 0; n < 400; n++) begin
      if (written[pair][n] !== {8'd0, 12'(n * 3 + 1), 12'(4095 - n)}) wrong++;
    end
    if (wrong != 0) fail($sformatf("%s: %0d capture words wrong in pair %0d", what, wrong, pair));
  endtask

  task automatic release_pair(input bit pair, input bit counted = 1'b1);
    @(negedge clk);
    done      = 1'b1;
    done_pair = pair;
    #1;
    if (done_counted !== counted) fail($sformatf("done_counted is %b for the result of pair %0d, expected %b", done_counted, pair, counted));
    @(negedge clk);
    done = 1'b0;
  endtask

  // Pulse arm_set with ARM already high, as arming again does
  task automatic arm_again();
    @(negedge clk);
    arm_set = 1'b1;
    @(negedge clk);
    arm_set = 1'b0;
  endtask

  longint c0;
  longint c1;
  longint c2;
  int     waited;

  initial begin
    turnaround  = 32'd123_456;
    group_delay = 32'd7_890;
    repeat (4) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      if (mdm_ready !== 1'b0) fail("ready in reset");
    end
    rst_n = 1'b1;
    tick_enable = 1'b1;
    repeat (3) begin
      @(negedge clk);
      if (mdm_ready !== 1'b0) fail("ready while disarmed after reset");
    end

    // Arm and capture one paced step
    $display("rtt_capture: paced step");
    @(negedge clk);
    arm = 1'b1;
    arm_set = 1'b1;
    @(negedge clk);
    arm_set = 1'b0;
    step(400, 2, 16'h1235, c0);
    repeat (4) @(posedge clk);
    check_context(1'b0, 16'h1235, 0, c0, "paced step");
    check_words(1'b0, 0, "paced step");
    if (step_count !== 9'd1 || pair_busy !== 2'b01) fail("step count or pair state after one step");

    // Fill pair 1 back to back and hold sample 399 for the correlator
    $display("rtt_capture: burst with sample 399 held");
    free = 1'b0;
    fork
      step(400, 0, 16'h0ABC, c1);
      begin
        wait (dut.capturing && dut.index == 9'd399);
        repeat (20) @(posedge clk);
        @(negedge clk);
        free = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    check_context(1'b1, 16'h0ABC, 1, c1, "burst step");
    check_words(1'b1, 0, "burst step");
    if (pair_busy !== 2'b11) fail("both pairs should be full");

    // Back-pressure a first sample until pair 0 is released
    $display("rtt_capture: first sample back-pressured by a full pair");
    fork
      step(400, 0, 16'h5557, c2);
      begin
        repeat (100) @(posedge clk);
        if (dut.capturing) fail("a step started in a full pair");
        release_pair(1'b0);
      end
    join
    repeat (4) @(posedge clk);
    if (ticks - c2 < 5) fail("the first sample did not wait across ticks");
    check_context(1'b0, 16'h5557, 2, c2, "back-pressured step");
    release_pair(1'b1);
    release_pair(1'b0);

    // Framing: a misplaced first sample restarts the step in its pair
    $display("rtt_capture: misplaced first sample");
    frames = 0;
    step(150, 0, 16'h2223, c0);
    step(1, 0, 16'h1111, c0);
    step(400, 0, 16'h7779, c1);
    repeat (4) @(posedge clk);
    if (frames != 2) fail($sformatf("%0d frame events for two misplaced first samples", frames));
    check_context(1'b1, 16'h7779, 3, c1, "restarted step");
    release_pair(1'b1);

    // Framing: samples without a first sample are discarded
    $display("rtt_capture: missing first sample");
    frames = 0;
    for (int n = 1; n < 4; n++) offer(1'b0, n, '0, 1'b0, 16'h0);
    repeat (3) @(posedge clk);
    if (frames != 3 || dut.capturing || step_count !== 9'd4) fail("stray samples not discarded with frame events");
    else $display("PASS rtt_capture: stray samples discarded, %0d frame events", frames);

    // A COARSE write takes the written value and loses a tick of the same cycle
    $display("rtt_capture: COARSE write");
    wait (mdm_tick === 1'b0);
    @(posedge mdm_tick);
    @(negedge clk);
    coarse_we = 1'b1;
    coarse_wdata = 32'hFFFF_FFF0;
    @(negedge clk);
    coarse_we = 1'b0;
    if (coarse !== 32'hFFFF_FFF0) fail("COARSE write lost or a tick counted");
    else $display("PASS rtt_capture: COARSE write takes the value, tick lost");

    // Arm again while a step is captured: it keeps its index but counts nowhere
    $display("rtt_capture: step started before the arming");
    fork
      step(400, 1, 16'h3C3D, c0);
      begin
        repeat (100) @(posedge clk);
        arm_again();
      end
    join
    repeat (4) @(posedge clk);
    check_context(1'b0, 16'h3C3D, 4, c0, "step started before the arming");
    if (step_count !== 9'd0) fail($sformatf("step count %0d after a step started before the arming", step_count));
    step(400, 0, 16'h4E4F, c1);
    repeat (4) @(posedge clk);
    check_context(1'b1, 16'h4E4F, 0, c1, "first step after the arming");
    if (step_count !== 9'd1) fail($sformatf("step count %0d after the first step of the new run", step_count));
    release_pair(1'b1, 1'b1);
    release_pair(1'b0, 1'b0);
    if (step_count !== 9'd1) fail("a result changed the step count");
    else $display("PASS rtt_capture: step started before the arming not counted, the next one counted");

    // Arm again in the cycle that accepts sample 399 of a step
    $display("rtt_capture: sample 399 in the arming cycle");
    fork
      step(400, 0, 16'h5A5B, c0);
      begin
        do @(negedge clk); while (!(mdm_valid && mdm_ready && dut.capturing && dut.index == 9'd399));
        arm_set = 1'b1;
        @(negedge clk);
        arm_set = 1'b0;
        if (cap_last !== 1'b1) fail("arm_set missed the cycle of sample 399");
      end
    join
    repeat (4) @(posedge clk);
    check_context(1'b0, 16'h5A5B, 1, c0, "step completed in the arming cycle");
    if (step_count !== 9'd0) fail($sformatf("step count %0d after sample 399 in the arming cycle", step_count));
    release_pair(1'b0, 1'b0);
    if (step_count !== 9'd0) fail("a result of the old run changed the step count");
    else $display("PASS rtt_capture: sample 399 in the arming cycle not counted");

    // Run to 256 steps since arming and check the disarm
    $display("rtt_capture: 256 steps");
    @(negedge clk);
    arm_set = 1'b1;
    @(negedge clk);
    arm_set = 1'b0;
    for (int k = 0; k < 256; k++) begin
      bit pair;
      int begun;
      @(negedge clk);
      pair = dut.pair;
      begun = cycle;
      step(400, 0, 16'(k), c0);
      if (k > 0 && cycle - begun != 400) fail($sformatf("step %0d took %0d cycles in a burst, not 400", k, cycle - begun));
      fork
        if (k < 255) release_pair(pair);
      join_none
      if (k == 0 || k == 255) begin
        repeat (4) @(posedge clk);
        check_context(pair, 16'(k), k, c0, $sformatf("step %0d of 256", k));
      end
    end
    @(negedge clk);
    if (arm !== 1'b0 || step_count !== 9'd256) fail("not disarmed after 256 steps");
    if (last_cycle < 0) fail("no cap_last seen");
    waited = 0;
    mdm_valid <= 1'b1;
    mdm_first <= 1'b1;
    repeat (50) begin
      @(posedge clk);
      if (mdm_ready) waited++;
    end
    mdm_valid <= 1'b0;
    if (waited != 0) fail("a first sample was accepted after the 256th step");
    else $display("PASS rtt_capture: disarmed after 256 steps, no further step");

    if (errors == 0) begin
      $display("PASS rtt_capture");
      $finish;
    end
    $fatal(1, "FAIL rtt_capture: %0d errors", errors);
  end

  // done_counted only with done
  always @(posedge clk) begin
    if (rst_n && done_counted && !done) fail("done_counted without done");
  end

  // Check the disarm pulse lands in the cycle after sample 399 of step 256
  always @(posedge clk) begin
    if (disarm && !(cap_last && step_count == 9'd256)) fail("disarm not in the cycle after sample 399 of the 256th step");
  end

endmodule
