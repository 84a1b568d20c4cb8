// Lane unit test

`timescale 1ns / 1ps

module tb_rtt_lane;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] line_i;
  logic [11:0] line_q;
  logic [7:0]  replica;
  logic        replica_valid;
  logic [24:0] mag;

  logic [32:0] stimulus [0:8191];
  logic [24:0] expected [0:63];
  int          passes;
  int          errors = 0;
  int          gated_edges = 0;

  always #5 clk = ~clk;

  rtt_lane #(
    .LANES (8)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .load          (1'b0),
    .pass          (4'd0),
    .index         (4'd0),
    .line_i        (line_i),
    .line_q        (line_q),
    .replica       (replica),
    .replica_valid (replica_valid),
    .mag           (mag)
  );

  always @(posedge u_dut.lane_clk) begin
    gated_edges++;
  end

  initial begin
    if (!$value$plusargs("passes=%d", passes)) begin
      $fatal(1, "FAIL rtt_lane: no +passes");
    end
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    replica_valid = 1'b0;
    replica = '0;
    {line_i, line_q} = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("rtt_lane: running %0d passes", passes);

    // Send each pass as the spine does, the taps one cycle behind the words
    for (int p = 0; p < passes; p++) begin
      for (int c = 0; c < 407 + 2 * (p % 3); c++) begin
        @(posedge clk);
        #1;
        replica_valid = c < 400;
        {replica_valid, replica} = c < 400 ? stimulus[p * 400 + c][32:24] : 9'd0;
        if (c >= 1 && c <= 400) begin
          {line_i, line_q} = stimulus[p * 400 + c - 1][23:0];
        end else begin
          {line_i, line_q} = 24'hbad_bad;
        end
        if (c == 404) begin
          if (mag !== expected[p]) begin
            errors++;
            $display("FAIL rtt_lane: pass %0d mag %0d expected %0d", p, mag, expected[p]);
          end else begin
            $display("rtt_lane: pass %0d mag %0d", p, mag);
          end
        end
      end
    end

    // Check that the lane clock stops once the magnitude is out
    repeat (10) @(posedge clk);
    gated_edges = 0;
    repeat (50) @(posedge clk);
    if (gated_edges != 0) begin
      errors++;
      $display("FAIL rtt_lane: lane clock ran %0d times while idle", gated_edges);
    end

    if (errors == 0) begin
      $display("PASS rtt_lane: %0d passes", passes);
    end else begin
      $fatal(1, "FAIL rtt_lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
