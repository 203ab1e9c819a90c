// Neighbor result bus, two core_clk stages
module dde_passthru (
  input  logic         core_clk,
  input  logic [512:0] nbr_in,
  output logic [512:0] nbr_out
);

  // Each bank sits in its own edge strip (north, then south), so the bus
  // gets a full cycle across the die and no reset or gate may be added.
  logic [512:0] stage_north;
  logic [512:0] stage_south;

  always_ff @(posedge core_clk) begin
    stage_north <= nbr_in;
    stage_south <= stage_north;
  end

  assign nbr_out = stage_south;

endmodule
