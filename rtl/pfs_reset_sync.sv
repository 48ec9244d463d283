module pfs_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset,
  output logic reset_pending
);

  // assertion is synchronous as well, because no ASAP7 scan flop has an asynchronous reset
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= !reset_n_in;
    second_stage <= first_stage;
  end

  assign reset = second_stage;

  // assertions only: the flops are undefined until a reset has passed the synchroniser, so checks are held off
  // from the pin's assertion, which is the one defined term at power-up
  assign reset_pending = !reset_n_in | first_stage | second_stage;

endmodule
