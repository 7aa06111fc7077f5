// Register ring node

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_data,
  input  logic [15:0] response_data,
  input  logic        response_error
);

  logic        request;
  logic [1:0]  hops;
  logic [31:0] response;
  logic [31:0] forwarded;
  logic [31:0] next_word;

  // Decode the incoming word
  assign request = in_valid && !in_data[31];
  assign hops = in_data[29:28];
  assign access = request && hops == 2'd0;
  assign access_write = in_data[30];
  assign access_address = in_data[23:16];
  assign access_data = in_data[15:0];

  // Answer in the same slot or pass on
  assign response = {1'b1, access_write, 2'd0, 3'd0, response_error, access_address, response_data};
  assign forwarded = {in_data[31:30], hops - 2'd1, in_data[27:0]};

  always_comb begin
    if (access) begin
      next_word = response;
    end else if (request) begin
      next_word = forwarded;
    end else begin
      next_word = in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
    end else begin
      out_valid <= in_valid;
      out_data <= in_valid ? next_word : 32'd0;
    end
  end

endmodule
