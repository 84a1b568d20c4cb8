// Register port front end

module rtt_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core
  output logic        req_level,
  output logic        held_we,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_hold
);

  logic ack_seen;
  logic core_running;

  // Synchronize the acknowledge, reading high until it has read low twice
  rtt_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // Synchronize the core reset on both edges, so the flag never acts asynchronously
  rtt_sync u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_core_n),
    .q     (core_running)
  );

  // Raise a request once the previous acknowledge has dropped
  logic raise;
  logic complete;

  assign raise    = reg_req & ~req_level & ~ack_seen & ~reg_ack;
  assign complete = req_level & ack_seen & core_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      reg_ack <= complete;
      if (raise) begin
        req_level <= 1'b1;
      end else if (complete) begin
        req_level <= 1'b0;
      end
    end
  end

  // Keep the fields and read data out of reset, so a port reset leaves them stable
  always_ff @(posedge clk) begin
    if (raise) begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
    if (complete) begin
      reg_rdata <= read_hold;
    end
  end

endmodule
