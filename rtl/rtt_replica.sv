// GFSK replica

module rtt_replica (
  input  logic        clk,
  input  logic        rst_n,

  // Capture bank write
  input  logic        cap_we,
  input  logic        cap_pair,
  input  logic [8:0]  cap_addr,
  input  logic [95:0] step_seq,
  input  logic        step_seq_long,

  // Replica bank write
  output logic        rep_we,
  output logic        rep_pair,
  output logic [8:0]  rep_addr,
  output logic [31:0] rep_wdata
);

  `include "rtt_tables.svh"

  // A symbol is {present, bit}, so 2'b0x is a zero outside the sequence
  function automatic logic [1:0] symbol_value(input logic [1:0] symbol);
    symbol_value = symbol[1] ? (symbol[0] ? 2'd1 : 2'd3) : 2'd0;
  endfunction

  function automatic logic [7:0] pulse_term(input logic [1:0] symbol, input logic [6:0] pulse);
    if (!symbol[1]) begin
      pulse_term = 8'd0;
    end else if (symbol[0]) begin
      pulse_term = {1'b0, pulse};
    end else begin
      pulse_term = -{1'b0, pulse};
    end
  endfunction

  logic [127:0] sequence_bits;
  logic [6:0]   symbol_index;
  logic [6:0]   fetch_index;
  logic [6:0]   sequence_length;
  logic [1:0]   fetched;
  logic         in_range;

  // Fetch symbol s + 1 for the sample that opens symbol s
  assign sequence_bits   = {32'd0, step_seq};
  assign symbol_index    = cap_addr[8:2];
  assign fetch_index     = symbol_index + 7'd1;
  assign sequence_length = step_seq_long ? 7'd96 : 7'd32;
  assign fetched         = (fetch_index < sequence_length) ? {1'b1, sequence_bits[fetch_index]} : 2'b00;
  assign in_range        = cap_addr < (step_seq_long ? 9'd384 : 9'd128);

  // Slide the symbols s - 2 to s + 1 and the settled phase A(s)
  logic       window_valid;
  logic       window_pair;
  logic [8:0] window_addr;
  logic [7:0] window;
  logic [1:0] settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window       <= 8'd0;
      settled      <= 2'd0;
    end else begin
      window_valid <= cap_we & in_range;
      if (cap_we & (cap_addr == 9'd0)) begin
        window  <= {fetched, 1'b1, step_seq[0], 4'd0};
        settled <= 2'd0;
      end else if (cap_we & (cap_addr[1:0] == 2'd0)) begin
        window  <= {fetched, window[7:2]};
        settled <= settled + symbol_value(window[3:2]);
      end
      if (cap_we & (cap_addr != 9'd0)) begin
        assert (cap_addr == window_addr + 9'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cap_we) begin
      window_pair <= cap_pair;
      window_addr <= cap_addr;
    end
  end

  // Sum the pulse terms of each phase at position 4n - p
  logic [31:0] phase_next;

  for (genvar p = 0; p < 4; p++) begin : g_phase
    logic       late;
    logic [5:0] r;
    logic [1:0] near;
    logic [1:0] middle;
    logic [1:0] far;
    logic [1:0] base;

    // Place the later phases of a symbol's first sample in the previous symbol
    assign late   = (window_addr[1:0] == 2'd0) && (p != 0);
    assign r      = late ? 6'(16 - p) : {2'd0, window_addr[1:0], 2'd0} - 6'(p);
    assign near   = late ? window[5:4] : window[7:6];
    assign middle = late ? window[3:2] : window[5:4];
    assign far    = late ? window[1:0] : window[3:2];
    assign base   = late ? settled - symbol_value(window[1:0]) : settled;

    assign phase_next[8*p +: 8] = pulse_term(near, rtt_pulse(r))
                                + pulse_term(middle, rtt_pulse(r + 6'd16))
                                + pulse_term(far, rtt_pulse(r + 6'd32))
                                + {base, 6'd0};
  end

  // Look up cosine and sine of every phase
  // Word 0 stays zero, because the waveform's start reaches it on the late
  // side of the peak only and would pull the fitted time late.
  logic [31:0] word_next;

  for (genvar p = 0; p < 4; p++) begin : g_word
    assign word_next[8*p +: 8] = (window_addr == 9'd0) ? 8'd0
                               : {rtt_rep_cos(phase_next[8*p +: 8]), rtt_rep_sin(phase_next[8*p +: 8])};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_we <= 1'b0;
    end else begin
      rep_we <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      rep_pair  <= window_pair;
      rep_addr  <= window_addr;
      rep_wdata <= word_next;
    end
  end

endmodule
