module pfs_return_bus
  import pfs_pkg::*;
(
  input  logic                       clk,
  input  logic [RETURN_BUS_BITS-1:0] return_bus_in,
  output logic [RETURN_BUS_BITS-1:0] return_bus_out
);

  logic [RETURN_BUS_BITS-1:0] west_stage;
  logic [RETURN_BUS_BITS-1:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= return_bus_in;
    east_stage <= west_stage;
  end

  assign return_bus_out = east_stage;

endmodule
