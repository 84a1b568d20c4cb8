// Register file

module rtt_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Register port crossing
  input  logic        req_level,
  input  logic        held_we,
  input  logic [15:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack_level,
  output logic [31:0] read_hold,

  // Engine control
  output logic        arm,
  output logic        arm_set,
  output logic [31:0] turnaround,
  output logic [31:0] group_delay,
  output logic        coarse_we,
  output logic [31:0] coarse_wdata,
  input  logic [31:0] coarse,
  input  logic [8:0]  step_count,
  input  logic        disarm,
  input  logic        frame,
  input  logic        busy,
  input  logic        done,
  input  logic        done_counted,

  // Result SRAM
  input  logic        res_we,
  output logic        res_ren,
  output logic [7:0]  res_raddr,
  input  logic [63:0] res_rdata,

  output logic        rtt_irq
);

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_EVENTS      = 16'h0003;
  localparam logic [15:0] ADDR_TURNAROUND  = 16'h0004;
  localparam logic [15:0] ADDR_GROUP_DELAY = 16'h0005;
  localparam logic [15:0] ADDR_COARSE      = 16'h0006;

  logic       request;
  logic       read_pending;
  logic       read_wait;
  logic       read_high;
  logic       irq_en;
  logic       event_done;
  logic       event_frame;
  logic [8:0] result_count;

  // Synchronize the request level
  rtt_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (request)
  );

  // Perform one access per request, in the access cycle
  logic access;
  logic write;
  logic read;
  logic result_read;
  logic result_issue;

  assign access       = request & ~ack_level & ~read_pending & ~read_wait;
  assign write        = access & held_we;
  assign read         = access & ~held_we;
  assign result_read  = read & (held_addr[15:9] == 7'd1);
  assign result_issue = (result_read | read_pending) & ~res_we;

  assign arm_set      = write & (held_addr == ADDR_CTRL) & held_wdata[0] & ~arm;
  assign coarse_we    = write & (held_addr == ADDR_COARSE);
  assign coarse_wdata = held_wdata;

  // Read the result SRAM, a cycle later when a result write meets it
  assign res_ren   = result_issue;
  assign res_raddr = held_addr[8:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_wait    <= 1'b0;
      read_high    <= 1'b0;
      ack_level    <= 1'b0;
    end else begin
      read_pending <= (result_read | read_pending) & res_we;
      read_wait    <= result_issue;
      if (result_read) begin
        read_high <= held_addr[0];
      end
      if (ack_level) begin
        ack_level <= request;
      end else begin
        ack_level <= (access & ~result_read) | read_wait;
      end
      assert (!(read_pending && res_we));
    end
  end

  // Update the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm          <= 1'b0;
      irq_en       <= 1'b0;
      turnaround   <= 32'd0;
      group_delay  <= 32'd0;
      event_done   <= 1'b0;
      event_frame  <= 1'b0;
      result_count <= 9'd0;
      rtt_irq      <= 1'b0;
    end else begin
      if (disarm) begin
        arm <= 1'b0;
      end else if (write & (held_addr == ADDR_CTRL)) begin
        arm <= held_wdata[0];
      end
      if (write & (held_addr == ADDR_CTRL)) begin
        irq_en <= held_wdata[1];
      end
      if (write & (held_addr == ADDR_TURNAROUND)) begin
        turnaround <= held_wdata;
      end
      if (write & (held_addr == ADDR_GROUP_DELAY)) begin
        group_delay <= held_wdata;
      end
      event_done  <= done | (event_done & ~(write & (held_addr == ADDR_EVENTS) & held_wdata[0]));
      event_frame <= frame | (event_frame & ~(write & (held_addr == ADDR_EVENTS) & held_wdata[1]));
      if (arm_set) begin
        result_count <= 9'd0;
      end else if (done_counted & ~result_count[8]) begin
        result_count <= result_count + 9'd1;
      end
      rtt_irq <= irq_en & event_done;
    end
  end

  // Hold the read data for the register port
  // The hold register has no reset, so a core reset cannot change data that the
  // port is sampling after an acknowledge.
  logic [31:0] read_value;

  always_comb begin
    case (held_addr)
      ADDR_ID:          read_value = {24'h525401, 8'(LANES)};
      ADDR_CTRL:        read_value = {30'd0, irq_en, arm};
      ADDR_STATUS:      read_value = {busy, 6'd0, step_count, 7'd0, result_count};
      ADDR_EVENTS:      read_value = {30'd0, event_frame, event_done};
      ADDR_TURNAROUND:  read_value = turnaround;
      ADDR_GROUP_DELAY: read_value = group_delay;
      ADDR_COARSE:      read_value = coarse;
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_wait) begin
      read_hold <= read_high ? res_rdata[63:32] : res_rdata[31:0];
    end else if (read & ~result_read) begin
      read_hold <= read_value;
    end
  end

endmodule
