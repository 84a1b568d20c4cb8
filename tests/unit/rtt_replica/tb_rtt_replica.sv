// Replica unit test

`timescale 1ns / 1ps

module tb_rtt_replica;

  localparam int CASES = 5;
  localparam int SAMPLES = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cap_we = 1'b0;
  logic        cap_pair = 1'b0;
  logic [8:0]  cap_addr = 9'd0;
  logic [95:0] step_seq = 96'd0;
  logic        step_seq_long = 1'b0;
  logic        rep_we;
  logic        rep_pair;
  logic [8:0]  rep_addr;
  logic [31:0] rep_wdata;

  rtt_replica dut (.*);

  always #4.255 clk = ~clk;

  logic [96:0] sequences [CASES];
  logic [31:0] words [CASES * SAMPLES];
  logic [31:0] bank [2][512];
  logic [1:0]  expect_we;
  int          errors = 0;
  int          stray_writes = 0;
  int          limit = 0;

  // Model the replica banks and check the write latency
  always @(posedge clk) begin
    expect_we <= {expect_we[0], cap_we & (cap_addr < limit)};
    if (rst_n) begin
      if (rep_we !== expect_we[1]) begin
        $display("FAIL rtt_replica: write enable %b where %b was due at %0t", rep_we, expect_we[1], $time);
        errors++;
      end
      if (rep_we) begin
        bank[rep_pair][rep_addr] <= rep_wdata;
        if (rep_addr >= limit) stray_writes++;
      end
    end
  end

  task automatic sample(input int n, input bit pair, input int gap);
    cap_we   <= 1'b1;
    cap_addr <= 9'(n);
    cap_pair <= pair;
    @(posedge clk);
    cap_we <= 1'b0;
    repeat (gap) @(posedge clk);
  endtask

  task automatic run_step(input int index, input bit pair, input int cut, input bit gaps);
    int gap;
    step_seq      <= sequences[index][95:0];
    step_seq_long <= sequences[index][96];
    limit = sequences[index][96] ? 384 : 128;
    for (int n = 0; n < cut; n++) begin
      gap = gaps ? $urandom_range(0, 3) : 0;
      sample(n, pair, gap);
    end
  endtask

  initial begin
    $readmemh({`VECTORS, "/sequences.hex"}, sequences);
    $readmemh({`VECTORS, "/words.hex"}, words);
    expect_we = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int k = 0; k < CASES; k++) begin
      bit pair;
      int wrong;
      pair = k[0];
      for (int a = 0; a < 512; a++) bank[pair][a] = 32'hDEAD_0000 | a;
      stray_writes = 0;

      // Abandon a step part way for the first case, then restart it
      if (k == 0) begin
        $display("rtt_replica: case 0 starts with an abandoned step");
        run_step(2, pair, 151, 1'b1);
      end
      $display("rtt_replica: case %0d, %0d symbols, %s", k, sequences[k][96] ? 96 : 32,
               k[0] ? "a sample every cycle" : "random gaps");
      run_step(k, pair, SAMPLES, !k[0]);
      repeat (6) @(posedge clk);

      wrong = 0;
      for (int n = 0; n < SAMPLES; n++) begin
        logic [31:0] want;
        want = words[k * SAMPLES + n];
        if (n < limit && bank[pair][n] !== want) begin
          if (wrong < 5) $display("FAIL rtt_replica: case %0d word %0d is %08h, model %08h", k, n, bank[pair][n], want);
          wrong++;
        end
        if (n >= limit && want !== 32'd0) begin
          $display("FAIL rtt_replica: model word %0d of case %0d is not zero", n, k);
          wrong++;
        end
      end
      if (stray_writes != 0) begin
        $display("FAIL rtt_replica: case %0d wrote %0d words past 4N", k, stray_writes);
        wrong++;
      end
      if (wrong == 0) $display("PASS rtt_replica: case %0d, %0d words match the model", k, limit);
      errors += wrong;
    end

    if (errors == 0) begin
      $display("PASS rtt_replica");
      $finish;
    end
    $fatal(1, "FAIL rtt_replica: %0d errors", errors);
  end

endmodule
