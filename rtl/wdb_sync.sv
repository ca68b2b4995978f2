// Two-flop synchronizer

module wdb_sync #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Clear both stages at once for a reset synchronizer
  if (CLEAR) begin : cleared
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        first_stage <= '0;
        second_stage <= '0;
      end else begin
        first_stage <= d;
        second_stage <= first_stage;
      end
    end
  end else begin : plain
    always_ff @(posedge clk) begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
