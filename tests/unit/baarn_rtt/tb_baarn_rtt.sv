// Top-level smoke test: one step in, one result out

`timescale 1ns / 1ps

module tb_baarn_rtt;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        mdm_valid = 1'b0;
  logic        mdm_ready;
  logic        mdm_first = 1'b0;
  logic [11:0] mdm_i = '0;
  logic [11:0] mdm_q = '0;
  logic [95:0] mdm_seq = '0;
  logic        mdm_seq_long = 1'b0;
  logic [15:0] mdm_offset = '0;
  logic        mdm_tick = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rtt_done;
  logic        rtt_irq;
  logic [7:0]  scan_out;

  baarn_rtt #(.LANES(8)) dut (
    .clk_core, .clk_reg, .rst_core_n, .rst_reg_n,
    .mdm_valid, .mdm_ready, .mdm_first, .mdm_i, .mdm_q, .mdm_seq, .mdm_seq_long, .mdm_offset, .mdm_tick,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .rtt_done, .rtt_irq,
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'd0), .scan_out
  );

  always #4.255 clk_core = ~clk_core;
  initial begin
    #2.7;
    forever #12.5 clk_reg = ~clk_reg;
  end

  logic [23:0] samples [400];
  logic [95:0] step [7];
  int          errors = 0;
  int          cycle = 0;
  int          accept_cycle = -1;
  int          done_cycle = -1;
  logic [63:0] written;

  task automatic fail(input string text);
    $display("FAIL baarn_rtt: %s", text);
    errors++;
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (mdm_valid && mdm_ready && !mdm_first) accept_cycle = cycle;
    if (rtt_done) begin
      done_cycle = cycle;
      written = dut.res_wdata;
      if (!dut.res_we) fail("rtt_done without the result write");
    end
  end

  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    do @(posedge clk_reg); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
  endtask

  logic [31:0] value;
  logic [31:0] low;
  logic [31:0] high;

  initial begin
    $readmemh({`VECTORS, "/samples.hex"}, samples);
    $readmemh({`VECTORS, "/step.hex"}, step);
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #50;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // Set up the time base and arm
    $display("baarn_rtt: configuring");
    access(1'b0, 16'h0000, '0, value);
    if (value !== 32'h5254_0108) fail($sformatf("ID reads %h", value));
    access(1'b1, 16'h0004, step[4][31:0], value);
    access(1'b1, 16'h0005, step[5][31:0], value);
    access(1'b1, 16'h0006, step[3][31:0], value);
    access(1'b1, 16'h0001, 32'h3, value);

    // Offer the step, with no ticks so the coarse count stays as written
    $display("baarn_rtt: offering one step");
    for (int n = 0; n < 400; n++) begin
      @(negedge clk_core);
      mdm_valid    = 1'b1;
      mdm_first    = (n == 0);
      mdm_i        = samples[n][23:12];
      mdm_q        = samples[n][11:0];
      mdm_seq      = step[0];
      mdm_seq_long = step[1][0];
      mdm_offset   = step[2][15:0];
      do @(posedge clk_core); while (!mdm_ready);
      @(negedge clk_core);
      mdm_valid = 1'b0;
      repeat (n % 3) @(negedge clk_core);
    end

    // Wait for the result
    fork
      begin
        wait (done_cycle >= 0);
      end
      begin
        #40000;
        fail("no result within 40 us");
      end
    join_any
    disable fork;
    if (done_cycle >= 0) begin
      $display("baarn_rtt: result written %0d cycles after sample 399", done_cycle - accept_cycle);
      if (done_cycle - accept_cycle != 1647) fail($sformatf("result latency %0d cycles, not 1647", done_cycle - accept_cycle));
      if (written !== step[6][63:0]) fail($sformatf("result entry %h, model %h", written, step[6][63:0]));
    end

    // Read the entry back and check the events
    repeat (20) @(posedge clk_core);
    access(1'b0, 16'h0200, '0, low);
    access(1'b0, 16'h0201, '0, high);
    if ({high, low} !== step[6][63:0]) fail($sformatf("RESULT(0) reads %h%h, model %h", high, low, step[6][63:0]));
    access(1'b0, 16'h0003, '0, value);
    if (value !== 32'h1) fail($sformatf("EVENTS reads %h", value));
    access(1'b0, 16'h0002, '0, value);
    if (value !== {1'b0, 6'd0, 9'd1, 7'd0, 9'd1}) fail($sformatf("STATUS reads %h", value));
    if (!rtt_irq) fail("no interrupt");
    if (scan_out !== 8'd0) fail("scan_out not tied low");

    if (errors == 0) begin
      $display("PASS baarn_rtt: entry %h at result 0, latency %0d cycles", written, done_cycle - accept_cycle);
      $display("PASS baarn_rtt");
      $finish;
    end
    $fatal(1, "FAIL baarn_rtt: %0d errors", errors);
  end

endmodule
