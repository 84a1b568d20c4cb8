// Timestamp unit test

`timescale 1ns / 1ps

module tb_rtt_timestamp;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               pk_valid;
  logic [4:0]         pk_t;
  logic [24:0]        pk_mag;
  logic               pk_edge;
  logic signed [10:0] pk_q;
  logic               pk_pair;
  logic signed [44:0] ctx_base0;
  logic signed [44:0] ctx_base1;
  logic [7:0]         ctx_index0;
  logic [7:0]         ctx_index1;
  logic               res_we;
  logic [7:0]         res_addr;
  logic [63:0]        res_wdata;
  logic               done;
  logic               done_pair;

  logic [148:0]       stimulus [0:1023];
  logic [72:0]        expected [0:1023];
  int                 cases;
  int                 errors = 0;

  always #5 clk = ~clk;

  rtt_timestamp u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pk_valid   (pk_valid),
    .pk_t       (pk_t),
    .pk_mag     (pk_mag),
    .pk_edge    (pk_edge),
    .pk_q       (pk_q),
    .pk_pair    (pk_pair),
    .ctx_base0  (ctx_base0),
    .ctx_base1  (ctx_base1),
    .ctx_index0 (ctx_index0),
    .ctx_index1 (ctx_index1),
    .res_we     (res_we),
    .res_addr   (res_addr),
    .res_wdata  (res_wdata),
    .done       (done),
    .done_pair  (done_pair)
  );

  initial begin
    if (!$value$plusargs("cases=%d", cases)) begin
      $fatal(1, "FAIL rtt_timestamp: no +cases");
    end
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    pk_valid = 1'b0;
    {pk_pair, pk_edge, pk_t, pk_mag, pk_q, ctx_base0, ctx_base1, ctx_index0, ctx_index1} = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("rtt_timestamp: running %0d cases", cases);

    // Pulse each result, holding the fields as the peak does, and check the write a cycle later
    for (int k = 0; k < cases; k++) begin
      @(posedge clk);
      #1;
      {pk_pair, pk_edge, pk_t, pk_mag, pk_q, ctx_base0, ctx_base1, ctx_index0, ctx_index1} = stimulus[k];
      pk_valid = 1'b1;
      if (res_we || done) begin
        errors++;
        $display("FAIL rtt_timestamp: write before case %0d", k);
      end
      @(posedge clk);
      #1;
      pk_valid = 1'b0;
      if (!res_we || !done || {done_pair, res_addr, res_wdata} !== expected[k]) begin
        errors++;
        $display("FAIL rtt_timestamp: case %0d we %0d done %0d pair %0d addr %0d entry %016x, expected pair %0d addr %0d entry %016x",
                 k, res_we, done, done_pair, res_addr, res_wdata, expected[k][72], expected[k][71:64], expected[k][63:0]);
      end
      repeat (k % 3) @(posedge clk);
    end

    if (errors == 0) begin
      $display("PASS rtt_timestamp: %0d cases", cases);
    end else begin
      $fatal(1, "FAIL rtt_timestamp: %0d errors", errors);
    end
    $finish;
  end

endmodule
