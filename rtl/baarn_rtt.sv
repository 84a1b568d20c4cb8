// Baarn-RTT round-trip timing engine

module baarn_rtt #(
  parameter int LANES = 6
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  /* verilator lint_off SYNCASYNCNET */
  // The core reset also enters the register port as data, through its own synchronizer
  input  logic        rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rst_reg_n,

  // Modem
  input  logic        mdm_valid,
  output logic        mdm_ready,
  input  logic        mdm_first,
  input  logic [11:0] mdm_i,
  input  logic [11:0] mdm_q,
  input  logic [95:0] mdm_seq,
  input  logic        mdm_seq_long,
  input  logic [15:0] mdm_offset,
  input  logic        mdm_tick,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        rtt_done,
  output logic        rtt_irq,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // Synchronize the reset releases
  logic rst_n;
  logic rst_reg_sync_n;

  rtt_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  rtt_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_reg_sync_n)
  );

  // Register port
  logic        req_level;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] read_hold;

  rtt_reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (rst_reg_sync_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_level  (ack_level),
    .read_hold  (read_hold)
  );

  // Register file
  logic        arm;
  logic        arm_set;
  logic [31:0] turnaround;
  logic [31:0] group_delay;
  logic        coarse_we;
  logic [31:0] coarse_wdata;
  logic [31:0] coarse;
  logic [8:0]  step_count;
  logic        disarm;
  logic        frame;
  logic        busy;
  logic        res_ren;
  logic [7:0]  res_raddr;
  logic [63:0] res_rdata;

  logic        res_we;
  logic [7:0]  write_address;
  logic [63:0] res_wdata;
  logic        done;
  logic        done_counted;
  logic        write_pair;

  rtt_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .req_level    (req_level),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .ack_level    (ack_level),
    .read_hold    (read_hold),
    .arm          (arm),
    .arm_set      (arm_set),
    .turnaround   (turnaround),
    .group_delay  (group_delay),
    .coarse_we    (coarse_we),
    .coarse_wdata (coarse_wdata),
    .coarse       (coarse),
    .step_count   (step_count),
    .disarm       (disarm),
    .frame        (frame),
    .busy         (busy),
    .done         (done),
    .done_counted (done_counted),
    .res_we       (res_we),
    .res_ren      (res_ren),
    .res_raddr    (res_raddr),
    .res_rdata    (res_rdata),
    .rtt_irq      (rtt_irq)
  );

  // Sample capture and pair contexts
  logic               free;
  logic               cap_we;
  logic               cap_pair;
  logic [8:0]         cap_addr;
  logic [31:0]        cap_wdata;
  logic               cap_last;
  logic [95:0]        step_seq;
  logic               step_seq_long;
  logic [1:0]         pair_busy;
  logic [15:0]        ctx_offset0;
  logic [15:0]        ctx_offset1;
  logic               ctx_seq_long0;
  logic               ctx_seq_long1;
  logic [7:0]         ctx_index0;
  logic [7:0]         ctx_index1;
  logic signed [44:0] ctx_base0;
  logic signed [44:0] ctx_base1;

  rtt_capture u_capture (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .mdm_valid     (mdm_valid),
    .mdm_ready     (mdm_ready),
    .mdm_first     (mdm_first),
    .mdm_i         (mdm_i),
    .mdm_q         (mdm_q),
    .mdm_seq       (mdm_seq),
    .mdm_seq_long  (mdm_seq_long),
    .mdm_offset    (mdm_offset),
    .mdm_tick      (mdm_tick),
    .arm           (arm),
    .arm_set       (arm_set),
    .turnaround    (turnaround),
    .group_delay   (group_delay),
    .coarse_we     (coarse_we),
    .coarse_wdata  (coarse_wdata),
    .coarse        (coarse),
    .step_count    (step_count),
    .disarm        (disarm),
    .done_counted  (done_counted),
    .frame         (frame),
    .free          (free),
    .done          (done),
    .done_pair     (write_pair),
    .cap_we        (cap_we),
    .cap_pair      (cap_pair),
    .cap_addr      (cap_addr),
    .cap_wdata     (cap_wdata),
    .cap_last      (cap_last),
    .step_seq      (step_seq),
    .step_seq_long (step_seq_long),
    .pair_busy     (pair_busy),
    .ctx_offset0   (ctx_offset0),
    .ctx_offset1   (ctx_offset1),
    .ctx_seq_long0 (ctx_seq_long0),
    .ctx_seq_long1 (ctx_seq_long1),
    .ctx_index0    (ctx_index0),
    .ctx_index1    (ctx_index1),
    .ctx_base0     (ctx_base0),
    .ctx_base1     (ctx_base1)
  );

  // Replica words
  logic        rep_we;
  logic        rep_pair;
  logic [8:0]  rep_addr;
  logic [31:0] rep_wdata;

  rtt_replica u_replica (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .cap_we        (cap_we),
    .cap_pair      (cap_pair),
    .cap_addr      (cap_addr),
    .step_seq      (step_seq),
    .step_seq_long (step_seq_long),
    .rep_we        (rep_we),
    .rep_pair      (rep_pair),
    .rep_addr      (rep_addr),
    .rep_wdata     (rep_wdata)
  );

  // Correlator start
  logic        start;
  logic        start_pair;
  logic [15:0] start_offset;
  logic        start_seq_long;

  rtt_sequencer u_sequencer (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .cap_last       (cap_last),
    .cap_pair       (cap_pair),
    .pair_busy      (pair_busy),
    .ctx_offset0    (ctx_offset0),
    .ctx_offset1    (ctx_offset1),
    .ctx_seq_long0  (ctx_seq_long0),
    .ctx_seq_long1  (ctx_seq_long1),
    .free           (free),
    .start          (start),
    .start_pair     (start_pair),
    .start_offset   (start_offset),
    .start_seq_long (start_seq_long),
    .busy           (busy)
  );

  // Correlator and derotator loop
  logic [1:0]           cap_ren;
  logic [8:0]           cap_raddr;
  logic [31:0]          cap_rdata0;
  logic [31:0]          cap_rdata1;
  logic [1:0]           rep_ren;
  logic [8:0]           rep_raddr;
  logic [31:0]          rep_rdata0;
  logic [31:0]          rep_rdata1;
  logic                 derot_valid;
  logic                 derot_restart;
  logic signed [11:0]   derot_in_i;
  logic signed [11:0]   derot_in_q;
  logic [15:0]          derot_offset;
  logic signed [11:0]   derot_out_i;
  logic signed [11:0]   derot_out_q;
  logic                 mag_valid;
  logic [LANES*25-1:0]  s2_mag;
  logic [3:0]           mag_pass;
  logic                 mag_last;
  logic                 mag_pair;

  rtt_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .start_pair     (start_pair),
    .start_offset   (start_offset),
    .start_seq_long (start_seq_long),
    .free           (free),
    .cap_ren        (cap_ren),
    .cap_raddr      (cap_raddr),
    .cap_rdata0     (cap_rdata0),
    .cap_rdata1     (cap_rdata1),
    .rep_ren        (rep_ren),
    .rep_raddr      (rep_raddr),
    .rep_rdata0     (rep_rdata0),
    .rep_rdata1     (rep_rdata1),
    .derot_valid    (derot_valid),
    .derot_restart  (derot_restart),
    .derot_in_i     (derot_in_i),
    .derot_in_q     (derot_in_q),
    .derot_offset   (derot_offset),
    .derot_out_i    (derot_out_i),
    .derot_out_q    (derot_out_q),
    .mag_valid      (mag_valid),
    .mag            (s2_mag),
    .mag_pass       (mag_pass),
    .mag_last       (mag_last),
    .mag_pair       (mag_pair)
  );

  rtt_derotator u_derotator (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .valid   (derot_valid),
    .restart (derot_restart),
    .in_i    (derot_in_i),
    .in_q    (derot_in_q),
    .offset  (derot_offset),
    .out_i   (derot_out_i),
    .out_q   (derot_out_q)
  );

  // Peak, fit and time of arrival
  logic               s9_valid;
  logic [4:0]         s3_t;
  logic [24:0]        s3_mag;
  logic               s4_edge;
  logic signed [10:0] s9_q;
  logic               s3_pair;

  rtt_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .mag_valid (mag_valid),
    .mag       (s2_mag),
    .mag_pass  (mag_pass),
    .mag_last  (mag_last),
    .mag_pair  (mag_pair),
    .pk_valid  (s9_valid),
    .pk_t      (s3_t),
    .pk_mag    (s3_mag),
    .pk_edge   (s4_edge),
    .pk_q      (s9_q),
    .pk_pair   (s3_pair)
  );

  rtt_timestamp u_timestamp (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .pk_valid   (s9_valid),
    .pk_t       (s3_t),
    .pk_mag     (s3_mag),
    .pk_edge    (s4_edge),
    .pk_q       (s9_q),
    .pk_pair    (s3_pair),
    .ctx_base0  (ctx_base0),
    .ctx_base1  (ctx_base1),
    .ctx_index0 (ctx_index0),
    .ctx_index1 (ctx_index1),
    .res_we     (res_we),
    .res_addr   (write_address),
    .res_wdata  (res_wdata),
    .done       (done),
    .done_pair  (write_pair)
  );

  assign rtt_done = done;

  // Share each bank port between filling and correlation
  logic capture_write0;
  logic capture_write1;
  logic replica_write0;
  logic replica_write1;

  assign capture_write0 = cap_we & ~cap_pair;
  assign capture_write1 = cap_we & cap_pair;
  assign replica_write0 = rep_we & ~rep_pair;
  assign replica_write1 = rep_we & rep_pair;

  rtt_sram_512x32 u_capture_bank0 (
    .clk    (clk_core),
    .enable (cap_ren[0] | capture_write0),
    .write  (capture_write0),
    .addr   (cap_ren[0] ? cap_raddr : cap_addr),
    .wdata  (cap_wdata),
    .rdata  (cap_rdata0)
  );

  rtt_sram_512x32 u_capture_bank1 (
    .clk    (clk_core),
    .enable (cap_ren[1] | capture_write1),
    .write  (capture_write1),
    .addr   (cap_ren[1] ? cap_raddr : cap_addr),
    .wdata  (cap_wdata),
    .rdata  (cap_rdata1)
  );

  rtt_sram_512x32 u_replica_bank0 (
    .clk    (clk_core),
    .enable (rep_ren[0] | replica_write0),
    .write  (replica_write0),
    .addr   (rep_ren[0] ? rep_raddr : rep_addr),
    .wdata  (rep_wdata),
    .rdata  (rep_rdata0)
  );

  rtt_sram_512x32 u_replica_bank1 (
    .clk    (clk_core),
    .enable (rep_ren[1] | replica_write1),
    .write  (replica_write1),
    .addr   (rep_ren[1] ? rep_raddr : rep_addr),
    .wdata  (rep_wdata),
    .rdata  (rep_rdata1)
  );

  // Let the result write win over a register read
  rtt_sram_256x64 u_result (
    .clk    (clk_core),
    .enable (res_we | res_ren),
    .write  (res_we),
    .addr   (res_we ? write_address : res_raddr),
    .wdata  (res_wdata),
    .rdata  (res_rdata)
  );

  // Check that a bank is never written while it is read
  always @(posedge clk_core) begin
    assert (!rst_core_n || (!(cap_ren[0] && capture_write0) && !(cap_ren[1] && capture_write1)));
    assert (!rst_core_n || (!(rep_ren[0] && replica_write0) && !(rep_ren[1] && replica_write1)));
    assert (!rst_core_n || !(res_we && res_ren));
  end

endmodule
