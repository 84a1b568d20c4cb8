// Four-state reset testbench

`timescale 1ns/10ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 8.51;
  localparam real REG_PERIOD_NS = 25.0;
  localparam int IDLE_CYCLES = 300;
  localparam int TICK_CYCLES = 15;
  localparam int ACK_TIMEOUT = 100;
  localparam int MAX_REPORTS = 10;
  localparam logic [23:0] ID_FIXED = 24'h52_5401;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n;
  logic        rst_reg_n;

  // Leave every other input X until the reset is applied, and keep the modem
  // and register fields X whenever they are not qualified
  logic        mdm_valid;
  logic        mdm_first;
  logic [11:0] mdm_i;
  logic [11:0] mdm_q;
  logic [95:0] mdm_seq;
  logic        mdm_seq_long;
  logic [15:0] mdm_offset;
  logic        mdm_tick;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;

  wire         mdm_ready;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         rtt_done;
  wire         rtt_irq;
  wire  [7:0]  scan_out;

  baarn_rtt dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .mdm_valid    (mdm_valid),
    .mdm_ready    (mdm_ready),
    .mdm_first    (mdm_first),
    .mdm_i        (mdm_i),
    .mdm_q        (mdm_q),
    .mdm_seq      (mdm_seq),
    .mdm_seq_long (mdm_seq_long),
    .mdm_offset   (mdm_offset),
    .mdm_tick     (mdm_tick),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .rtt_done     (rtt_done),
    .rtt_irq      (rtt_irq),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;

  bit checking = 1'b0;
  bit ticking = 1'b0;
  int core_checks = 0;
  int reg_checks = 0;
  int failures = 0;
  int tick_count = 0;

  task automatic report(string name, string value, string clock);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("ERROR %0.2f ns: %s is %s at a %s falling edge", $realtime, name, value, clock);
    end
  endtask

  // Check the clk_core outputs in the middle of every cycle
  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(mdm_ready)) report("mdm_ready", $sformatf("%b", mdm_ready), "clk_core");
      if ($isunknown(rtt_done)) report("rtt_done", $sformatf("%b", rtt_done), "clk_core");
      if ($isunknown(rtt_irq)) report("rtt_irq", $sformatf("%b", rtt_irq), "clk_core");
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out), "clk_core");
    end
  end

  // Check the clk_reg outputs, and the read data while it is acknowledged
  always @(negedge clk_reg) begin
    if (checking) begin
      reg_checks++;
      if ($isunknown(reg_ack)) report("reg_ack", $sformatf("%b", reg_ack), "clk_reg");
      else if (reg_ack && $isunknown(reg_rdata)) report("reg_rdata", $sformatf("%h", reg_rdata), "clk_reg");
    end
  end

  // Give one mdm_tick every 15 cycles once out of reset
  always @(negedge clk_core) begin
    if (ticking) begin
      mdm_tick <= tick_count == 0;
      tick_count <= tick_count == TICK_CYCLES - 1 ? 0 : tick_count + 1;
    end
  end

  // Perform one register access, returning the read data
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    if (cycles >= ACK_TIMEOUT) begin
      $display("ERROR no reg_ack within %0d clk_reg cycles for address 0x%04h", ACK_TIMEOUT, address);
      failures++;
    end else if (write) begin
      $display("four_state: write 0x%04h took %0d clk_reg cycles, data 0x%08h", address, cycles, data);
    end else begin
      $display("four_state: read 0x%04h took %0d clk_reg cycles, data 0x%08h", address, cycles, read_data);
    end
  endtask

  logic [31:0] value;

  // Assert both resets after every process has started, so the flops see the falling edge
  initial begin
    rst_core_n <= 1'b0;
    rst_reg_n <= 1'b0;
  end

  initial begin
    $display("four_state: both resets low from time 0, every other input X");
    repeat (3) @(posedge clk_reg);

    // Drive the control inputs while both resets are held
    @(negedge clk_reg);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    mdm_valid = 1'b0;
    mdm_tick = 1'b0;
    reg_req = 1'b0;
    repeat (2) @(posedge clk_reg);

    // Release the core reset, then the register port reset
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    checking = 1'b1;
    ticking = 1'b1;
    $display("four_state: both resets released at %0.2f ns, checking every cycle", $realtime);

    // Idle with ticks
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // Read ID, enable the interrupt and read it back
    access(1'b0, 16'h0000, 'x, value);
    if (value[31:8] !== ID_FIXED || $isunknown(value)) begin
      $display("ERROR ID reads 0x%08h, expected 0x%06hnn", value, ID_FIXED);
      failures++;
    end
    access(1'b1, 16'h0001, 32'h0000_0002, value);
    access(1'b0, 16'h0001, 'x, value);
    if (value !== 32'h0000_0002) begin
      $display("ERROR CTRL reads 0x%08h, expected 0x00000002", value);
      failures++;
    end
    repeat (100) @(posedge clk_core);

    $display("four_state: %0d clk_core and %0d clk_reg checks, %0d failures", core_checks, reg_checks, failures);
    if (failures) $display("FOUR-STATE FAIL");
    else $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
