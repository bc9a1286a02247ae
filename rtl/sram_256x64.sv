// 256 x 64 single-port memory

module sram_256x64 (
  // clock
  input  logic        clk,
  // access
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  // read data
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write & enable),
    .A_REN       (~write & enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Register the macro output with no logic in between, because the read
  // takes most of the cycle at the slow corner.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
