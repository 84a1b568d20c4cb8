// Peak and fit unit test

`timescale 1ns / 1ps

module tb_rtt_peak #(
  parameter int LANES = 8
);

  localparam int WIDTH = 7 + 25 * LANES;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               mag_valid;
  logic [LANES*25-1:0] mag;
  logic [3:0]         mag_pass;
  logic               mag_last;
  logic               mag_pair;
  logic               pk_valid;
  logic [4:0]         pk_t;
  logic [24:0]        pk_mag;
  logic               pk_edge;
  logic signed [10:0] pk_q;
  logic               pk_pair;

  logic [WIDTH-1:0]   stimulus [0:1023];
  logic [42:0]        expected [0:255];
  int                 steps;
  int                 passes;
  int                 errors = 0;
  int                 results = 0;
  int                 last_cycle = -1;
  int                 cycle = 0;

  always #5 clk = ~clk;

  rtt_peak #(
    .LANES (LANES)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .mag_valid (mag_valid),
    .mag       (mag),
    .mag_pass  (mag_pass),
    .mag_last  (mag_last),
    .mag_pair  (mag_pair),
    .pk_valid  (pk_valid),
    .pk_t      (pk_t),
    .pk_mag    (pk_mag),
    .pk_edge   (pk_edge),
    .pk_q      (pk_q),
    .pk_pair   (pk_pair)
  );

  // Compare each result, due seven cycles after its last pass
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pk_valid) begin
      if (cycle != last_cycle + 7) begin
        errors++;
        $display("FAIL rtt_peak: result %0d in cycle %0d, last pass in %0d", results, cycle, last_cycle);
      end
      if ({pk_pair, pk_edge, pk_t, pk_mag, pk_q} !== expected[results]) begin
        errors++;
        $display("FAIL rtt_peak: step %0d got pair %0d edge %0d t %0d mag %0d q %0d, expected pair %0d edge %0d t %0d mag %0d q %0d",
                 results, pk_pair, pk_edge, pk_t, pk_mag, pk_q, expected[results][42], expected[results][41],
                 expected[results][40:36], expected[results][35:11], $signed(expected[results][10:0]));
      end
      results++;
    end
  end

  initial begin
    if (!$value$plusargs("steps=%d", steps) || !$value$plusargs("passes=%d", passes)) begin
      $fatal(1, "FAIL rtt_peak: no +steps or +passes");
    end
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    {mag_valid, mag_last, mag_pair, mag_pass, mag} = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("rtt_peak: running %0d steps of %0d passes at %0d lanes", steps, passes, LANES);

    // Send the passes of a step a few cycles apart, then let the divider finish
    for (int s = 0; s < steps; s++) begin
      for (int j = 0; j < passes; j++) begin
        @(posedge clk);
        #1;
        {mag_valid, mag_last, mag_pair, mag_pass, mag} = stimulus[s * passes + j];
        if (mag_last) begin
          last_cycle = cycle;
        end
        @(posedge clk);
        #1;
        mag_valid = 1'b0;
        repeat ((s + j) % 3) @(posedge clk);
      end
      repeat (12) @(posedge clk);
    end

    if (results != steps) begin
      errors++;
      $display("FAIL rtt_peak: %0d results for %0d steps", results, steps);
    end
    if (errors == 0) begin
      $display("PASS rtt_peak: %0d steps at %0d lanes", steps, LANES);
    end else begin
      $fatal(1, "FAIL rtt_peak: %0d errors", errors);
    end
    $finish;
  end

endmodule
