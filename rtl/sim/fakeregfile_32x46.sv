module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] mem [32];

  initial begin
    for (int i = 0; i < 32; i++) begin
      mem[i] = 46'({$urandom, $urandom});
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the row being written returns random data, whatever the mask
  always_ff @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 46'({$urandom, $urandom});
    end
  end

endmodule
