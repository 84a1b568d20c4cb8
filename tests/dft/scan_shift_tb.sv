// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int LEAD = 8;
  localparam int PATTERN = 136;
  localparam int MAX_ERRORS = 5;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         mdm_ready;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         rtt_done;
  wire         rtt_irq;

  baarn_rtt dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .mdm_valid    (1'b0),
    .mdm_ready    (mdm_ready),
    .mdm_first    (1'b0),
    .mdm_i        (12'd0),
    .mdm_q        (12'd0),
    .mdm_seq      (96'd0),
    .mdm_seq_long (1'b0),
    .mdm_offset   (16'd0),
    .mdm_tick     (1'b0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .rtt_done     (rtt_done),
    .rtt_irq      (rtt_irq),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int expected [CHAINS];
  int measured [CHAINS];
  int errors [CHAINS];
  logic pattern [CHAINS][PATTERN];
  int longest;
  int length;
  int shifts;
  int failures;

  // Build one chain's pattern: lead zeros, a walking one, alternating bits, pairs and a chain signature
  function automatic void build_pattern(int chain);
    int index = 0;
    logic [7:0] signature = 8'hA0 | chain[7:0];
    for (int k = 0; k < LEAD; k++) pattern[chain][index++] = 1'b0;
    pattern[chain][index++] = 1'b1;
    for (int k = 0; k < 7; k++) pattern[chain][index++] = 1'b0;
    for (int k = 0; k < 64; k++) pattern[chain][index++] = k[0];
    for (int k = 0; k < 32; k++) pattern[chain][index++] = k[1];
    for (int k = 0; k < 16; k++) pattern[chain][index++] = signature[k % 8];
    while (index < PATTERN) pattern[chain][index++] = 1'b0;
  endfunction

  // Compare one strobe of one chain against the pattern shifted by the expected length
  task automatic check_strobe(int chain, int strobe);
    logic bit_out = scan_out[chain];
    int position = strobe - expected[chain];
    // Reset leaves every chain at 0 or X, so the first 1 out is the walking one
    if (bit_out === 1'b1 && measured[chain] < 0) measured[chain] = strobe - LEAD;
    if (position < 0) return;
    if (bit_out !== (position < PATTERN ? pattern[chain][position] : 1'b0)) begin
      errors[chain]++;
      if (errors[chain] <= MAX_ERRORS) begin
        $display("ERROR chain %0d: shift %0d gives %b at scan_out, expected %b (pattern bit %0d)",
                 chain, strobe, bit_out, position < PATTERN ? pattern[chain][position] : 1'b0, position);
      end
    end
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $display("ERROR plusarg +length%0d=N is missing", chain);
        $display("SCAN FAIL");
        $finish;
      end
      expected[chain] = length;
      if (expected[chain] > longest) longest = expected[chain];
      measured[chain] = -1;
      errors[chain] = 0;
      build_pattern(chain);
    end
    shifts = PATTERN + longest + LEAD;
    $display("scan_shift: %0d shifts of %0d chains at %0.1f ns", shifts, CHAINS, PERIOD_NS);

    // Pulse both resets with the synchronizers bypassed
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(PERIOD_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #(PERIOD_NS);

    // Shift, driving scan_in while the clocks are low and strobing scan_out before the rising edge
    for (int strobe = 0; strobe < shifts; strobe++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = strobe < PATTERN ? pattern[chain][strobe] : 1'b0;
      end
      #(PERIOD_NS * 0.45);
      for (int chain = 0; chain < CHAINS; chain++) check_strobe(chain, strobe);
      #(PERIOD_NS * 0.05);
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #(PERIOD_NS * 0.5);
      clk_core = 1'b0;
      clk_reg = 1'b0;
      if (strobe % 100 == 99) $display("scan_shift: %0d shifts done", strobe + 1);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0) begin
        $display("ERROR chain %0d: the walking one never reached scan_out[%0d]", chain, chain);
        failures++;
      end else if (measured[chain] != expected[chain]) begin
        $display("ERROR chain %0d: %0d shifts long, the chain report gives %0d", chain, measured[chain], expected[chain]);
        failures++;
      end
      if (errors[chain]) failures++;
      $display("chain %0d length %0d expected %0d mismatches %0d %s", chain, measured[chain], expected[chain],
               errors[chain], measured[chain] == expected[chain] && !errors[chain] ? "PASS" : "FAIL");
    end
    if (failures) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
