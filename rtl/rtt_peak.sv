// Peak search and fit

module rtt_peak #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mag_valid,
  input  logic [LANES*25-1:0] mag,
  input  logic [3:0]         mag_pass,
  input  logic               mag_last,
  input  logic               mag_pair,
  output logic               pk_valid,
  output logic [4:0]         pk_t,
  output logic [24:0]        pk_mag,
  output logic               pk_edge,
  output logic signed [10:0] pk_q,
  output logic               pk_pair
);

  localparam int PASSES     = (32 + LANES - 1) / LANES;
  localparam int CANDIDATES = LANES + 1;

  // Time index of the point that lane l holds in a pass
  function automatic logic [4:0] point_time(input logic [3:0] pass, input int lane);
    logic [4:0] point;
    point = 5'(pass * LANES + lane);
    return {point[2:0], point[4:3]};
  endfunction

  // Pass and lane that compute the point at time index t
  function automatic int store_pass(input int t);
    return (8 * (t % 4) + t / 4) / LANES;
  endfunction

  function automatic int store_lane(input int t);
    return (8 * (t % 4) + t / 4) % LANES;
  endfunction

  // Quotient digit and remainder of one radix-4 divider step
  function automatic logic [1:0] divide_digit(input logic [27:0] partial, input logic [25:0] den, input logic [26:0] den3);
    if (partial >= 28'(den3)) begin
      return 2'd3;
    end
    if (partial >= 28'({den, 1'b0})) begin
      return 2'd2;
    end
    if (partial >= 28'(den)) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [25:0] divide_rest(input logic [27:0] partial, input logic [25:0] den, input logic [26:0] den3);
    case (divide_digit(partial, den, den3))
      2'd3:    return 26'(partial - 28'(den3));
      2'd2:    return 26'(partial - 28'({den, 1'b0}));
      2'd1:    return 26'(partial - 28'(den));
      default: return partial[25:0];
    endcase
  endfunction

  logic [CANDIDATES-1:0][29:0] key;
  logic [CANDIDATES-1:0]       entered;
  logic [CANDIDATES-1:0]       win;
  logic [LANES-1:0][31:0]      lane_onehot;
  logic [29:0]                 best;
  logic [31:0]                 best_onehot;

  logic                        s3_valid;
  logic                        s3_pair;
  logic [24:0]                 s3_mag;
  logic [4:0]                  s3_t;
  logic [31:0]                 s3_onehot;
  logic [31:0][24:0]           magnitude_store;

  logic [24:0]                 earlier;
  logic [24:0]                 later;
  logic                        s4_valid;
  logic                        s4_edge;
  logic                        s4_negative;
  logic [24:0]                 s4_num;
  logic [25:0]                 s4_den;

  logic                        s5_valid;
  logic [1:0]                  s5_quot;
  logic [25:0]                 s5_rem;
  logic [26:0]                 s5_den3;
  logic                        s6_valid;
  logic [3:0]                  s6_quot;
  logic [25:0]                 s6_rem;
  logic                        s7_valid;
  logic [5:0]                  s7_quot;
  logic [25:0]                 s7_rem;
  logic                        s8_valid;
  logic [7:0]                  s8_quot;
  logic [25:0]                 s8_rem;
  logic                        s9_valid;
  logic signed [10:0]          s9_q;
  logic [27:0]                 s5_partial;
  logic [27:0]                 s6_partial;
  logic [27:0]                 s7_partial;
  logic [27:0]                 s8_partial;
  logic [27:0]                 s9_partial;
  logic [1:0]                  last_digit;

  // Rank every lane and the running maximum by magnitude, then by the smaller time index
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      key[l]     = {mag[l*25 +: 25], ~point_time(mag_pass, l)};
      entered[l] = !(mag_last && (PASSES - 1) * LANES + l >= 32);
    end
    key[LANES]     = {s3_mag, ~s3_t};
    entered[LANES] = mag_pass != 4'd0;
  end

  always_comb begin
    win = entered;
    for (int a = 0; a < CANDIDATES; a++) begin
      for (int b = 0; b < CANDIDATES; b++) begin
        if (a < b && key[a] > key[b]) begin
          win[b] = win[b] & ~entered[a];
        end else if (a < b) begin
          win[a] = win[a] & ~entered[b];
        end
      end
    end
  end

  // Carry the winner's time index as a one-hot as well, for the neighbour select
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_onehot[l] = 32'd1 << point_time(mag_pass, l);
    end
  end

  always_comb begin
    best        = 30'd0;
    best_onehot = {32{win[LANES]}} & s3_onehot;
    for (int a = 0; a < CANDIDATES; a++) begin
      best = best | ({30{win[a]}} & key[a]);
    end
    for (int l = 0; l < LANES; l++) begin
      best_onehot = best_onehot | ({32{win[l]}} & lane_onehot[l]);
    end
  end

  // Keep the running maximum and store every magnitude by time index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_pair  <= 1'b0;
    end else begin
      s3_valid <= mag_valid & mag_last;
      if (mag_valid && mag_last) begin
        s3_pair <= mag_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mag_valid) begin
      s3_mag    <= best[29:5];
      s3_t      <= ~best[4:0];
      s3_onehot <= best_onehot;
    end
    for (int t = 0; t < 32; t++) begin
      if (mag_valid && mag_pass == 4'(store_pass(t))) begin
        magnitude_store[t] <= mag[store_lane(t)*25 +: 25];
      end
    end
  end

  // The fit reads the peak registers until the result is written, so a pass must not end meanwhile
  always_ff @(posedge clk) begin
    if (mag_valid) begin
      assert (!(s3_valid || s4_valid || s5_valid || s6_valid || s7_valid || s8_valid || s9_valid));
    end
  end

  // Select the neighbours with the one-hot, and form the numerator and denominator
  // A peak at an edge selects zero for its missing neighbour, and its quotient is forced to zero later.
  always_comb begin
    earlier = 25'd0;
    later   = 25'd0;
    for (int t = 1; t < 32; t++) begin
      earlier = earlier | ({25{s3_onehot[t]}} & magnitude_store[t-1]);
    end
    for (int t = 0; t < 31; t++) begin
      later = later | ({25{s3_onehot[t]}} & magnitude_store[t+1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_edge     <= s3_onehot[0] | s3_onehot[31];
      s4_negative <= earlier > later;
      s4_num      <= earlier > later ? earlier - later : later - earlier;
      s4_den      <= {s3_mag, 1'b0} - 26'(earlier) - 26'(later);
    end
  end

  // The earlier neighbour is strictly smaller than the peak, so den is never zero
  always_ff @(posedge clk) begin
    if (s3_valid && s3_t != 5'd0 && s3_t != 5'd31) begin
      assert (earlier < s3_mag && later <= s3_mag);
    end
  end

  // Divide |num| * 512 by |den|, two quotient bits a stage
  assign s5_partial = {2'd0, s4_num, 1'b0};
  assign s6_partial = {s5_rem, 2'd0};
  assign s7_partial = {s6_rem, 2'd0};
  assign s8_partial = {s7_rem, 2'd0};
  assign s9_partial = {s8_rem, 2'd0};
  assign last_digit = divide_digit(s9_partial, s4_den, s5_den3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_quot <= divide_digit(s5_partial, s4_den, {27{1'b1}});
      s5_rem  <= divide_rest(s5_partial, s4_den, {27{1'b1}});
      s5_den3 <= 27'(s4_den) + 27'({s4_den, 1'b0});
    end
    if (s5_valid) begin
      s6_quot <= {s5_quot, divide_digit(s6_partial, s4_den, s5_den3)};
      s6_rem  <= divide_rest(s6_partial, s4_den, s5_den3);
    end
    if (s6_valid) begin
      s7_quot <= {s6_quot, divide_digit(s7_partial, s4_den, s5_den3)};
      s7_rem  <= divide_rest(s7_partial, s4_den, s5_den3);
    end
    if (s7_valid) begin
      s8_quot <= {s7_quot, divide_digit(s8_partial, s4_den, s5_den3)};
      s8_rem  <= divide_rest(s8_partial, s4_den, s5_den3);
    end
    if (s8_valid) begin
      if (s4_edge) begin
        s9_q <= 11'sd0;
      end else if (s4_negative) begin
        s9_q <= -$signed({1'b0, s8_quot, last_digit});
      end else begin
        s9_q <= $signed({1'b0, s8_quot, last_digit});
      end
    end
  end

  // The peak, its pair and the edge flag hold until the next step ends
  assign pk_valid = s9_valid;
  assign pk_t     = s3_t;
  assign pk_mag   = s3_mag;
  assign pk_edge  = s4_edge;
  assign pk_q     = s9_q;
  assign pk_pair  = s3_pair;

endmodule
