// Derotator unit test

`timescale 1ns / 1ps

module tb_rtt_derotator;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               valid;
  logic               restart;
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic [15:0]        offset;
  logic signed [11:0] out_i;
  logic signed [11:0] out_q;

  logic [41:0] stimulus [0:8191];
  logic [24:0] expected [0:8191];
  int          cycles;
  int          checked = 0;
  int          errors = 0;

  always #5 clk = ~clk;

  rtt_derotator u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (valid),
    .restart (restart),
    .in_i    (in_i),
    .in_q    (in_q),
    .offset  (offset),
    .out_i   (out_i),
    .out_q   (out_q)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "FAIL rtt_derotator: no +cycles");
    end
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    {valid, restart, offset, in_i, in_q} = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("rtt_derotator: running %0d cycles", cycles);

    // Drive a sample each cycle and compare the output three cycles on
    for (int c = 0; c < cycles + 3; c++) begin
      @(posedge clk);
      #1;
      if (c < cycles) begin
        {valid, restart, offset, in_i, in_q} = stimulus[c];
      end else begin
        valid = 1'b0;
      end
      if (c >= 3 && expected[c - 3][24]) begin
        checked++;
        if ({out_i, out_q} !== expected[c - 3][23:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL rtt_derotator: cycle %0d out (%0d, %0d) expected (%0d, %0d)", c, out_i, out_q,
                     $signed(expected[c - 3][23:12]), $signed(expected[c - 3][11:0]));
          end
        end
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS rtt_derotator: %0d samples", checked);
    end else begin
      $fatal(1, "FAIL rtt_derotator: %0d of %0d samples wrong", errors, checked);
    end
    $finish;
  end

endmodule
