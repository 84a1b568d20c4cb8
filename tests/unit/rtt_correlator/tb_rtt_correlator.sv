// Correlator end-to-end unit test

`timescale 1ns / 1ps

module tb_rtt_correlator #(
  parameter int LANES = 8
);

  localparam int PASSES = (32 + LANES - 1) / LANES;
  localparam int WIDTH  = 6 + 50 * LANES;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                start;
  logic                start_pair;
  logic [15:0]         start_offset;
  logic                start_seq_long;
  logic                free;
  logic [1:0]          cap_ren;
  logic [8:0]          cap_raddr;
  logic [31:0]         cap_rdata [2];
  logic [1:0]          rep_ren;
  logic [8:0]          rep_raddr;
  logic [31:0]         rep_rdata [2];
  logic                derot_valid;
  logic                derot_restart;
  logic signed [11:0]  derot_in_i;
  logic signed [11:0]  derot_in_q;
  logic [15:0]         derot_offset;
  logic signed [11:0]  derot_out_i;
  logic signed [11:0]  derot_out_q;
  logic                mag_valid;
  logic [LANES*25-1:0] mag;
  logic [3:0]          mag_pass;
  logic                mag_last;
  logic                mag_pair;

  logic                load;
  logic                load_pair;
  logic [8:0]          load_addr;
  logic [31:0]         load_capture;
  logic [31:0]         load_replica;

  logic [31:0]         capture_words [0:2047];
  logic [31:0]         replica_words [0:2047];
  logic [17:0]         starts [0:7];
  logic [WIDTH-1:0]    expected [0:63];
  int                  steps;
  int                  passes;
  int                  cycle = 0;
  int                  step_start [0:7];
  int                  started = 0;
  int                  results = 0;
  int                  reads = 0;
  int                  words = 0;
  int                  errors = 0;
  logic [1:0]          capture_due;
  logic [1:0]          replica_due;
  int                  capture_address;
  int                  replica_address;
  int                  since;
  int                  limit;
  logic [1:0]          bank;
  int                  step;
  int                  pass;
  logic [WIDTH-1:0]    due;
  logic [LANES*25-1:0] mask;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  rtt_correlator #(
    .LANES (LANES)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .start_pair     (start_pair),
    .start_offset   (start_offset),
    .start_seq_long (start_seq_long),
    .free           (free),
    .cap_ren        (cap_ren),
    .cap_raddr      (cap_raddr),
    .cap_rdata0     (cap_rdata[0]),
    .cap_rdata1     (cap_rdata[1]),
    .rep_ren        (rep_ren),
    .rep_raddr      (rep_raddr),
    .rep_rdata0     (rep_rdata[0]),
    .rep_rdata1     (rep_rdata[1]),
    .derot_valid    (derot_valid),
    .derot_restart  (derot_restart),
    .derot_in_i     (derot_in_i),
    .derot_in_q     (derot_in_q),
    .derot_offset   (derot_offset),
    .derot_out_i    (derot_out_i),
    .derot_out_q    (derot_out_q),
    .mag_valid      (mag_valid),
    .mag            (mag),
    .mag_pass       (mag_pass),
    .mag_last       (mag_last),
    .mag_pair       (mag_pair)
  );

  rtt_derotator u_derotator (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (derot_valid),
    .restart (derot_restart),
    .in_i    (derot_in_i),
    .in_q    (derot_in_q),
    .offset  (derot_offset),
    .out_i   (derot_out_i),
    .out_q   (derot_out_q)
  );

  // Banks, written by the test while their pair is idle
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write;

    assign write = load && load_pair == b;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_capture_bank (
      .A_CLK (clk), .A_MEN (write | cap_ren[b]), .A_WEN (write), .A_REN (cap_ren[b] & ~write),
      .A_ADDR (write ? load_addr : cap_raddr), .A_DIN (load_capture), .A_DLY (1'b1), .A_DOUT (cap_rdata[b]),
      .A_BM ({32{1'b1}}), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0), .A_BIST_ADDR (9'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0)
    );

    RM_IHPSG13_1P_512x32_c2_bm_bist u_replica_bank (
      .A_CLK (clk), .A_MEN (write | rep_ren[b]), .A_WEN (write), .A_REN (rep_ren[b] & ~write),
      .A_ADDR (write ? load_addr : rep_raddr), .A_DIN (load_replica), .A_DLY (1'b1), .A_DOUT (rep_rdata[b]),
      .A_BM ({32{1'b1}}), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0), .A_BIST_ADDR (9'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0)
    );
  end

  // Check every read against the step timeline
  always @(negedge clk) begin
    capture_due = 2'b00;
    replica_due = 2'b00;
    capture_address = 0;
    replica_address = 0;
    for (int step = 0; step < started; step++) begin
      since = cycle - step_start[step] - 1;
      limit = starts[step][16] ? 384 : 128;
      bank = starts[step][17] ? 2'b10 : 2'b01;
      if (since >= 0 && since / 407 < PASSES) begin
        capture_due = capture_due | bank;
        capture_address = since % 407;
      end
      since = since - 7;
      if (since >= 0 && since / 407 < PASSES && since % 407 < limit) begin
        replica_due = replica_due | bank;
        replica_address = since % 407;
      end
    end
    if (cap_ren !== capture_due || (capture_due != 2'b00 && cap_raddr !== 9'(capture_address))) begin
      errors++;
      $display("FAIL rtt_correlator: cycle %0d capture read %b at %0d, expected %b at %0d", cycle, cap_ren, cap_raddr,
               capture_due, capture_address);
    end
    if (rep_ren !== replica_due || (replica_due != 2'b00 && rep_raddr !== 9'(replica_address))) begin
      errors++;
      $display("FAIL rtt_correlator: cycle %0d replica read %b at %0d, expected %b at %0d", cycle, rep_ren, rep_raddr,
               replica_due, replica_address);
    end
    reads += capture_due != 2'b00;
    words += replica_due != 2'b00;
  end

  // Check each pass's magnitudes in cycle A + 418 + 407 j, the start being in A + 1
  always @(negedge clk) begin
    if (mag_valid) begin
      step = results / PASSES;
      pass = results % PASSES;
      due = expected[results];
      mask = due[50*LANES-1:25*LANES];
      if (cycle != step_start[step] + 417 + 407 * pass) begin
        errors++;
        $display("FAIL rtt_correlator: step %0d pass %0d magnitudes in cycle %0d, expected %0d", step, pass, cycle,
                 step_start[step] + 417 + 407 * pass);
      end
      if ({mag_last, mag_pair, mag_pass} !== due[WIDTH-1:50*LANES] || (mag & mask) !== due[25*LANES-1:0]) begin
        errors++;
        $display("FAIL rtt_correlator: step %0d pass %0d last %0d pair %0d pass %0d", step, pass, mag_last, mag_pair,
                 mag_pass);
        for (int l = 0; l < LANES; l++) begin
          $display("  lane %0d mag %0d expected %0d", l, mag[l*25 +: 25], due[l*25 +: 25] & mask[l*25 +: 25]);
        end
      end else begin
        $display("rtt_correlator: step %0d pass %0d magnitudes match in cycle %0d", step, pass, cycle);
      end
      results++;
    end
  end

  // Write a step's words into its pair
  task automatic fill(input int step);
    for (int a = 0; a < 512; a++) begin
      @(posedge clk);
      #1;
      load = 1'b1;
      load_pair = starts[step][17];
      load_addr = 9'(a);
      load_capture = capture_words[step * 512 + a];
      load_replica = replica_words[step * 512 + a];
    end
    @(posedge clk);
    #1;
    load = 1'b0;
  endtask

  // Start a step in the first cycle the correlator accepts it
  task automatic begin_step(input int step);
    @(negedge clk);
    while (!free) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    {start_pair, start_seq_long, start_offset} = starts[step];
    start = 1'b1;
    step_start[step] = cycle;
    started = step + 1;
    $display("rtt_correlator: step %0d starts in cycle %0d", step, cycle);
    @(posedge clk);
    #1;
    start = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("steps=%d", steps) || !$value$plusargs("passes=%d", passes)) begin
      $fatal(1, "FAIL rtt_correlator: no +steps or +passes");
    end
    if (passes != PASSES) begin
      $fatal(1, "FAIL rtt_correlator: vectors for %0d passes, built for %0d", passes, PASSES);
    end
    for (int k = 0; k < steps; k++) begin
      $readmemh($sformatf("capture%0d.hex", k), capture_words, k * 512, k * 512 + 511);
      $readmemh($sformatf("replica%0d.hex", k), replica_words, k * 512, k * 512 + 511);
    end
    $readmemh("starts.hex", starts);
    $readmemh("expected.hex", expected);
    {start, start_pair, start_offset, start_seq_long, load, load_pair, load_addr, load_capture, load_replica} = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("rtt_correlator: running %0d steps at %0d lanes", steps, LANES);

    // Fill both pairs, then run the steps back to back, refilling a pair once it is idle
    fill(0);
    fill(1);
    for (int k = 0; k < steps; k++) begin
      begin_step(k);
      if (k > 0 && k + 1 < steps) begin
        fill(k + 1);
      end
      if (k > 0 && step_start[k] != step_start[k - 1] + 407 * PASSES) begin
        errors++;
        $display("FAIL rtt_correlator: step %0d accepted in cycle %0d, %0d cycles after the previous", k,
                 step_start[k], step_start[k] - step_start[k - 1]);
      end
    end
    repeat (407 * PASSES + 40) @(posedge clk);

    if (results != steps * PASSES) begin
      errors++;
      $display("FAIL rtt_correlator: %0d magnitude sets for %0d passes", results, steps * PASSES);
    end
    if (reads != steps * PASSES * 407) begin
      errors++;
      $display("FAIL rtt_correlator: %0d capture reads", reads);
    end
    if (errors == 0) begin
      $display("PASS rtt_correlator: %0d steps, %0d passes each, %0d lanes, %0d capture and %0d replica reads", steps,
               PASSES, LANES, reads, words);
    end else begin
      $fatal(1, "FAIL rtt_correlator: %0d errors", errors);
    end
    $finish;
  end

endmodule
