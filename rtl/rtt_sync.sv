// Two-flop synchronizer

module rtt_sync #(
  parameter int WIDTH       = 1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= {WIDTH{RESET_VALUE}};
      q    <= {WIDTH{RESET_VALUE}};
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
