// Time of arrival

module rtt_timestamp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pk_valid,
  input  logic [4:0]         pk_t,
  input  logic [24:0]        pk_mag,
  input  logic               pk_edge,
  input  logic signed [10:0] pk_q,
  input  logic               pk_pair,
  input  logic signed [44:0] ctx_base0,
  input  logic signed [44:0] ctx_base1,
  input  logic [7:0]         ctx_index0,
  input  logic [7:0]         ctx_index1,
  output logic               res_we,
  output logic [7:0]         res_addr,
  output logic [63:0]        res_wdata,
  output logic               done,
  output logic               done_pair
);

  logic signed [22:0] fraction;
  logic               s10_valid;
  logic signed [44:0] s10_base;
  logic [7:0]         s10_index;
  logic signed [14:0] s10_fraction;
  logic               s10_tie;
  logic signed [44:0] total;
  logic [31:0]        total_up;
  logic [31:0]        arrival;

  // Scale the fraction by 256, with the rounding offset for a positive sum
  assign fraction = 23'sd128000 * $signed({1'b0, pk_t}) + 23'sd125 * pk_q + 23'sd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_valid <= 1'b0;
    end else begin
      s10_valid <= pk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pk_valid) begin
      s10_base     <= pk_pair ? ctx_base1 : ctx_base0;
      s10_index    <= pk_pair ? ctx_index1 : ctx_index0;
      s10_fraction <= fraction[22:8];
      s10_tie      <= fraction[7:0] == 8'hff;
    end
  end

  // Add the base and round, a tie going up only when the complete sum is not negative
  assign total    = s10_base + 45'(s10_fraction);
  assign total_up = s10_base[31:0] + 32'(s10_fraction) + 32'd1;
  assign arrival  = s10_tie && !total[44] ? total_up : total[31:0];

  // Write the entry; the peak fields hold until the next step ends
  assign res_we    = s10_valid;
  assign done      = s10_valid;
  assign done_pair = pk_pair;
  assign res_addr  = s10_index;
  assign res_wdata = {1'b0, pk_edge, pk_t, pk_mag, arrival};

endmodule
