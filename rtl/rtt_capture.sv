// Sample capture

module rtt_capture (
  input  logic               clk,
  input  logic               rst_n,

  // Modem port
  input  logic               mdm_valid,
  output logic               mdm_ready,
  input  logic               mdm_first,
  input  logic [11:0]        mdm_i,
  input  logic [11:0]        mdm_q,
  input  logic [95:0]        mdm_seq,
  input  logic               mdm_seq_long,
  input  logic [15:0]        mdm_offset,
  input  logic               mdm_tick,

  // Register file
  input  logic               arm,
  input  logic               arm_set,
  input  logic [31:0]        turnaround,
  input  logic [31:0]        group_delay,
  input  logic               coarse_we,
  input  logic [31:0]        coarse_wdata,
  output logic [31:0]        coarse,
  output logic [8:0]         step_count,
  output logic               disarm,
  output logic               done_counted,
  output logic               frame,

  // Correlator and timestamp
  input  logic               free,
  input  logic               done,
  input  logic               done_pair,

  // Capture bank write
  output logic               cap_we,
  output logic               cap_pair,
  output logic [8:0]         cap_addr,
  output logic [31:0]        cap_wdata,
  output logic               cap_last,

  // Step sequence
  output logic [95:0]        step_seq,
  output logic               step_seq_long,

  // Bank pairs
  output logic [1:0]         pair_busy,
  output logic [15:0]        ctx_offset0,
  output logic [15:0]        ctx_offset1,
  output logic               ctx_seq_long0,
  output logic               ctx_seq_long1,
  output logic [7:0]         ctx_index0,
  output logic [7:0]         ctx_index1,
  output logic signed [44:0] ctx_base0,
  output logic signed [44:0] ctx_base1
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;

  localparam logic [8:0] LAST_INDEX = 9'd399;

  logic        capturing;
  logic        pair;
  logic [8:0]  index;
  logic [1:0]  pair_state0;
  logic [1:0]  pair_state1;
  logic        offer_held;
  logic [31:0] first_coarse;

  logic        accept;
  logic        start;
  logic        restart;
  logic        drop;
  logic        stray;
  logic        advance;
  logic        complete;
  logic        capturing_next;
  logic        hold_next;
  logic        pair_next;
  logic [1:0]  pair_state0_next;
  logic [1:0]  pair_state1_next;
  logic [8:0]  step_count_next;
  logic        run0;
  logic        run1;
  logic        counted;
  logic        pair_free_next;
  logic        ready_next;

  // Classify the transfer of this cycle
  // The registered mdm_ready must already reflect this transfer, so the control
  // state takes mdm_valid and mdm_first straight from the port. The sample fields
  // are registered before use. A misplaced first sample while disarmed abandons
  // the step and is discarded, because disarming stops new steps.
  assign accept   = mdm_valid & mdm_ready;
  assign start    = accept & mdm_first & ~capturing;
  assign restart  = accept & mdm_first & capturing & arm;
  assign drop     = accept & mdm_first & capturing & ~arm;
  assign stray    = accept & ~mdm_first & ~capturing;
  assign advance  = accept & ~mdm_first & capturing;
  assign complete = advance & (index == LAST_INDEX);

  // Work out the step state of the next cycle
  assign capturing_next = start | restart | (capturing & ~drop & ~complete);
  assign hold_next      = (advance & (index == LAST_INDEX - 9'd1)) | (capturing & ~accept & (index == LAST_INDEX));
  assign pair_next      = complete ? ~pair : pair;

  always_comb begin
    pair_state0_next = pair_state0;
    if (~pair & start) begin
      pair_state0_next = FILLING;
    end else if (~pair & drop) begin
      pair_state0_next = FREE;
    end else if (~pair & complete) begin
      pair_state0_next = FULL;
    end else if (done & ~done_pair) begin
      pair_state0_next = FREE;
    end
  end

  always_comb begin
    pair_state1_next = pair_state1;
    if (pair & start) begin
      pair_state1_next = FILLING;
    end else if (pair & drop) begin
      pair_state1_next = FREE;
    end else if (pair & complete) begin
      pair_state1_next = FULL;
    end else if (done & done_pair) begin
      pair_state1_next = FREE;
    end
  end

  // A step belongs to the run in which its first sample was accepted. Each
  // pair keeps a flag, set by a first sample outside the arming cycle and
  // cleared by arming, so a step started before the arming is captured and
  // written at the index it took but counts in neither count.
  assign counted         = complete & (pair ? run1 : run0);
  assign done_counted    = done & (done_pair ? run1 : run0);
  assign step_count_next = arm_set ? 9'd0 : step_count + {8'd0, counted};
  assign pair_free_next  = pair_next ? (pair_state1_next == FREE) : (pair_state0_next == FREE);

  // Offer a sample next cycle only as the ready table allows
  // Free stays high until a start, and a start follows only sample 399, so free
  // in this cycle means a start in the cycle after next is also accepted.
  assign ready_next = capturing_next ? (~hold_next | free)
                                     : (arm & ~step_count_next[8] & pair_free_next);

  // Track the step and both pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mdm_ready   <= 1'b0;
      capturing   <= 1'b0;
      pair        <= 1'b0;
      index       <= 9'd0;
      pair_state0 <= FREE;
      pair_state1 <= FREE;
      step_count  <= 9'd0;
      disarm      <= 1'b0;
      frame       <= 1'b0;
    end else begin
      mdm_ready   <= ready_next;
      capturing   <= capturing_next;
      pair        <= pair_next;
      pair_state0 <= pair_state0_next;
      pair_state1 <= pair_state1_next;
      step_count  <= step_count_next;
      disarm      <= counted & (step_count == 9'd255) & ~arm_set;
      frame       <= restart | drop | stray;
      if (start | restart) begin
        index <= 9'd1;
      end else if (advance) begin
        index <= index + 9'd1;
      end
      assert (!(done & ~done_pair) || pair_state0 == FULL);
      assert (!(done & done_pair) || pair_state1 == FULL);
    end
  end

  assign pair_busy = {pair_state1 != FREE, pair_state0 != FREE};

  // Mark each pair's step as one of the present run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run0 <= 1'b0;
      run1 <= 1'b0;
    end else if (arm_set) begin
      run0 <= 1'b0;
      run1 <= 1'b0;
    end else if (start | restart) begin
      if (pair) begin
        run1 <= 1'b1;
      end else begin
        run0 <= 1'b1;
      end
    end
  end

  // Count sample periods
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse <= 32'd0;
    end else if (coarse_we) begin
      coarse <= coarse_wdata;
    end else if (mdm_tick) begin
      coarse <= coarse + 32'd1;
    end
  end

  // Keep the count of the cycle a first sample was first offered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_held <= 1'b0;
    end else begin
      offer_held <= mdm_valid & mdm_first & ~mdm_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (mdm_valid & mdm_first & ~mdm_ready & ~offer_held) begin
      first_coarse <= coarse;
    end
  end

  // Register the accepted sample for the capture bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_we   <= 1'b0;
      cap_last <= 1'b0;
      cap_pair <= 1'b0;
    end else begin
      cap_we   <= start | restart | advance;
      cap_last <= complete;
      cap_pair <= pair;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cap_addr  <= mdm_first ? 9'd0 : index;
      cap_wdata <= {8'd0, mdm_i, mdm_q};
    end
  end

  // Write the pair context with the first sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_offset0   <= 16'd0;
      ctx_offset1   <= 16'd0;
      ctx_seq_long0 <= 1'b0;
      ctx_seq_long1 <= 1'b0;
      ctx_index0    <= 8'd0;
      ctx_index1    <= 8'd0;
      step_seq      <= 96'd0;
    end else if (start | restart) begin
      step_seq <= mdm_seq;
      if (pair) begin
        ctx_offset1   <= mdm_offset;
        ctx_seq_long1 <= mdm_seq_long;
        ctx_index1    <= step_count[7:0];
      end else begin
        ctx_offset0   <= mdm_offset;
        ctx_seq_long0 <= mdm_seq_long;
        ctx_index0    <= step_count[7:0];
      end
    end
  end

  assign step_seq_long = cap_pair ? ctx_seq_long1 : ctx_seq_long0;

  // Form the time base 2000 C - T - G in two steps, as 2048 C - T - G and then less 48 C
  // A restart in the same pair can overlap the second step of the abandoned one,
  // so the first step takes priority and the second always follows it.
  logic        base_adjust;
  logic        base_pair;
  logic [31:0] base_coarse;
  logic [31:0] offered_coarse;
  logic [44:0] base_first;
  logic [44:0] base_second;

  assign offered_coarse = offer_held ? first_coarse : coarse;
  assign base_first     = {2'b00, offered_coarse, 11'd0} - {13'd0, turnaround} - {13'd0, group_delay};
  assign base_second    = (base_pair ? ctx_base1 : ctx_base0) - {8'd0, base_coarse, 5'd0} - {9'd0, base_coarse, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_adjust <= 1'b0;
      base_pair   <= 1'b0;
    end else begin
      base_adjust <= start | restart;
      base_pair   <= pair;
    end
  end

  always_ff @(posedge clk) begin
    if (start | restart) begin
      base_coarse <= offered_coarse;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_base0 <= '0;
      ctx_base1 <= '0;
    end else if (start | restart) begin
      if (pair) begin
        ctx_base1 <= base_first;
      end else begin
        ctx_base0 <= base_first;
      end
    end else if (base_adjust) begin
      if (base_pair) begin
        ctx_base1 <= base_second;
      end else begin
        ctx_base0 <= base_second;
      end
    end
  end

endmodule
