module pfs_regfile_32x46 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask
);

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
