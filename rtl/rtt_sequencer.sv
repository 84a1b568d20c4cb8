// Step sequencer

module rtt_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Capture
  input  logic        cap_last,
  input  logic        cap_pair,
  input  logic [1:0]  pair_busy,
  input  logic [15:0] ctx_offset0,
  input  logic [15:0] ctx_offset1,
  input  logic        ctx_seq_long0,
  input  logic        ctx_seq_long1,

  // Correlator
  input  logic        free,
  output logic        start,
  output logic        start_pair,
  output logic [15:0] start_offset,
  output logic        start_seq_long,

  output logic        busy
);

  // Start the correlator with the write of sample 399
  assign start          = cap_last;
  assign start_pair     = cap_pair;
  assign start_offset   = cap_pair ? ctx_offset1 : ctx_offset0;
  assign start_seq_long = cap_pair ? ctx_seq_long1 : ctx_seq_long0;

  assign busy = |pair_busy;

  // Check that sample 399 was only accepted with the correlator free
  logic free_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_before <= 1'b0;
    end else begin
      free_before <= free;
      assert (!start || free_before);
    end
  end

endmodule
