// Coefficient macro wrapper

module coefficient_ram (
  input  logic        clk,
  input  logic [1:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [1:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (1'b1),
    .raddr_in  ({4'b0000, read_address}),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  ({4'b0000, write_address}),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
