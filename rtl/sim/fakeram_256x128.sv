module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // the output is not held, so anything but a read leaves it random
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
