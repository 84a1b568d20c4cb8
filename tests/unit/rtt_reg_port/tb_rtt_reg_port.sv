// Register port unit test across both clocks

`timescale 1ns / 1ps

module tb_rtt_reg_port;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        rst_n;
  logic        rst_reg_sync_n;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        req_level;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] read_hold;

  logic        arm;
  logic        arm_set;
  logic [31:0] turnaround;
  logic [31:0] group_delay;
  logic        coarse_we;
  logic [31:0] coarse_wdata;
  logic [31:0] coarse = 32'h0C0A_125E;
  logic [8:0]  step_count = 9'd5;
  logic        disarm = 1'b0;
  logic        frame = 1'b0;
  logic        busy = 1'b1;
  logic        done = 1'b0;
  logic        res_we = 1'b0;
  logic [7:0]  res_addr = '0;
  logic [63:0] res_wdata = '0;
  logic        res_ren;
  logic [7:0]  res_raddr;
  logic [63:0] res_rdata;
  logic        rtt_irq;

  // Clocks are asynchronous, 8.51 ns and 25 ns
  always #4.255 clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #12.5 clk_reg = ~clk_reg;
  end

  rtt_reset_sync u_core_reset_sync (.clk(clk_core), .rst_n_in(rst_core_n), .scan_mode(1'b0), .rst_n_out(rst_n));
  rtt_reset_sync u_reg_reset_sync (.clk(clk_reg), .rst_n_in(rst_reg_n), .scan_mode(1'b0), .rst_n_out(rst_reg_sync_n));

  rtt_reg_port u_reg_port (
    .clk (clk_reg), .rst_n (rst_reg_sync_n), .rst_core_n (rst_core_n),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .req_level, .held_we, .held_addr, .held_wdata, .ack_level, .read_hold
  );

  rtt_regs #(.LANES(8)) u_regs (
    .clk (clk_core), .rst_n (rst_n),
    .req_level, .held_we, .held_addr, .held_wdata, .ack_level, .read_hold,
    .arm, .arm_set, .turnaround, .group_delay, .coarse_we, .coarse_wdata, .coarse,
    .step_count, .disarm, .frame, .busy, .done,
    .res_we, .res_ren, .res_raddr, .res_rdata, .rtt_irq
  );

  rtt_sram_256x64 u_result (
    .clk (clk_core), .enable (res_we | res_ren), .write (res_we),
    .addr (res_we ? res_addr : res_raddr), .wdata (res_wdata), .rdata (res_rdata)
  );

  int errors = 0;
  int acks = 0;
  int performed = 0;

  task automatic fail(input string text);
    $display("FAIL rtt_reg_port: %s at %0t", text, $time);
    errors++;
  endtask

  // Count accesses the core performs and acknowledges it gives
  always @(posedge clk_core) if (rst_n && u_regs.access) performed++;
  always @(posedge clk_reg) if (reg_ack) acks++;

  // Check that reg_ack moves only on clk_reg edges, except when the port reset asserts
  always @(reg_ack) begin
    if ($time > 0 && clk_reg !== 1'b1 && rst_reg_n) fail("reg_ack changed away from a clk_reg edge");
  end

  // Check that the held fields stay still while the core may sample them
  logic [48:0] fields_seen;
  always @(posedge clk_core) begin
    if (u_regs.request || ack_level || u_regs.read_pending || u_regs.read_wait) begin
      if (fields_seen !== {held_we, held_addr, held_wdata} && u_regs.access === 1'b0 && fields_seen !== 'x)
        fail("held fields moved while the core held the request");
    end
    fields_seen <= {held_we, held_addr, held_wdata};
  end

  // Check that no acknowledge is raised while the core-in-reset flag is set
  logic running_before = 1'b0;
  always @(posedge clk_reg) begin
    if (reg_ack && !running_before) fail("acknowledge raised while the core is in reset");
    running_before = u_reg_port.core_running;
  end

  // Make one access as the requester does
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles = 0;
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    do begin
      @(posedge clk_reg);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("access to %h timed out", addr));
        break;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    access(1'b0, addr, '0, got);
    if (got !== want) fail($sformatf("%s: read %h from %h, expected %h", what, got, addr, want));
  endtask

  // Preload a result entry through the write port
  task automatic result_write(input logic [7:0] addr, input logic [63:0] data);
    @(negedge clk_core);
    res_we = 1'b1;
    res_addr = addr;
    res_wdata = data;
    @(negedge clk_core);
    res_we = 1'b0;
  endtask

  logic [31:0] value;
  int          acks_before;

  initial begin
    #40;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #200;

    // Plain accesses
    $display("rtt_reg_port: plain accesses");
`ifdef BAD_INPUT
    expect_read(16'h0000, 32'h5254_0109, "ID");
`else
    expect_read(16'h0000, 32'h5254_0108, "ID");
`endif
    write(16'h0004, 32'hCAFE_0001);
    write(16'h0005, 32'h0000_BEEF);
    expect_read(16'h0004, 32'hCAFE_0001, "TURNAROUND");
    expect_read(16'h0005, 32'h0000_BEEF, "GROUP_DELAY");
    expect_read(16'h0002, {1'b1, 6'd0, 9'd5, 7'd0, 9'd0}, "STATUS");
    expect_read(16'h0006, 32'h0C0A_125E, "COARSE");
    write(16'h0007, 32'hFFFF_FFFF);
    expect_read(16'h0007, 32'h0, "unlisted address");
    write(16'h0000, 32'h1234_5678);
    expect_read(16'h0000, 32'h5254_0108, "ID after a write");
    write(16'h0001, 32'h3);
    expect_read(16'h0001, 32'h3, "CTRL");
    if (errors == 0) $display("PASS rtt_reg_port: plain accesses");

    // Result reads, one of them meeting a result write
    $display("rtt_reg_port: result reads");
    result_write(8'd7, 64'h0123_4567_89AB_CDEF);
    expect_read(16'h0200 + 2 * 7, 32'h89AB_CDEF, "RESULT_LO(7)");
    expect_read(16'h0201 + 2 * 7, 32'h0123_4567, "RESULT_HI(7)");
    fork
      expect_read(16'h0200 + 2 * 9, 32'h5555_AAAA, "RESULT_LO(9) met by its write");
      begin
        do @(negedge clk_core); while (!u_regs.access);
        if (!u_regs.result_read) fail("access cycle not found");
        res_we = 1'b1;
        res_addr = 8'd9;
        res_wdata = 64'h0000_0000_5555_AAAA;
        @(negedge clk_core);
        res_we = 1'b0;
      end
    join
    if (errors == 0) $display("PASS rtt_reg_port: result reads, write wins and the read follows");

    // W1C meeting a set in the same cycle keeps the bit
    $display("rtt_reg_port: EVENTS");
    @(negedge clk_core);
    done = 1'b1;
    @(negedge clk_core);
    done = 1'b0;
    expect_read(16'h0003, 32'h1, "EVENTS.DONE");
    fork
      write(16'h0003, 32'h1);
      begin
        do @(negedge clk_core); while (!u_regs.access);
        done = 1'b1;
        @(negedge clk_core);
        done = 1'b0;
      end
    join
    expect_read(16'h0003, 32'h1, "EVENTS.DONE set in the W1C cycle");
    write(16'h0003, 32'h1);
    expect_read(16'h0003, 32'h0, "EVENTS.DONE cleared");
    if (errors == 0) $display("PASS rtt_reg_port: EVENTS set wins over W1C");

    // Core reset alone at every point of a write
    $display("rtt_reg_port: core reset during a write");
    for (int delay = 0; delay < 200; delay += 7) begin
      write(16'h0004, 32'h0);
      acks_before = acks;
      fork
        write(16'h0004, 32'h1111_0000 + delay);
        begin
          #(delay);
          rst_core_n = 1'b0;
          #(30 + delay % 40);
          rst_core_n = 1'b1;
        end
      join
      if (acks != acks_before + 1) fail($sformatf("%0d acknowledges for one write", acks - acks_before));
      access(1'b0, 16'h0004, '0, value);
      if (value !== 32'h0 && value !== 32'h1111_0000 + delay) fail($sformatf("TURNAROUND %h after a core reset", value));
    end
    if (errors == 0) $display("PASS rtt_reg_port: core reset during a write, one acknowledge each");

    // Register port reset alone at every point of a read and a write
    $display("rtt_reg_port: port reset during accesses");
    write(16'h0005, 32'h0F0F_0F0F);
    for (int delay = 0; delay < 200; delay += 9) begin
      fork
        expect_read(16'h0005, 32'h0F0F_0F0F, "GROUP_DELAY across a port reset");
        begin
          #(delay);
          rst_reg_n = 1'b0;
          #(20 + delay % 50);
          rst_reg_n = 1'b1;
        end
      join
      fork
        write(16'h0004, 32'h2222_0000 + delay);
        begin
          #(delay);
          rst_reg_n = 1'b0;
          #(20 + delay % 50);
          rst_reg_n = 1'b1;
        end
      join
      expect_read(16'h0004, 32'h2222_0000 + delay, "TURNAROUND after a port reset");
    end
    if (errors == 0) $display("PASS rtt_reg_port: port reset during accesses");

    // An access in the first cycle after either reset ends
    $display("rtt_reg_port: accesses right after reset");
    rst_core_n = 1'b0;
    #50;
    @(posedge clk_reg);
    rst_core_n <= 1'b1;
    expect_read(16'h0000, 32'h5254_0108, "ID right after a core reset");
    rst_reg_n = 1'b0;
    #60;
    @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    write(16'h0005, 32'h7777_7777);
    expect_read(16'h0005, 32'h7777_7777, "GROUP_DELAY right after a port reset");
    if (errors == 0) $display("PASS rtt_reg_port: accesses right after either reset");

    if (acks > performed) fail($sformatf("%0d acknowledges for %0d performed accesses", acks, performed));
    if (errors == 0) begin
      $display("PASS rtt_reg_port: %0d accesses performed, %0d acknowledged", performed, acks);
      $display("PASS rtt_reg_port");
      $finish;
    end
    $fatal(1, "FAIL rtt_reg_port: %0d errors", errors);
  end

endmodule
