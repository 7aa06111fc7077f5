// Update dither generator

module dither_lfsr (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] value
);

  logic feedback;

  assign feedback = value[15] ^ value[13] ^ value[12] ^ value[10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= 16'hACE1;
    end else begin
      value <= {value[14:0], feedback};
    end
  end

endmodule
