// Store model for the unit proofs

// Only the wrapper's output register is kept. It loads a free word at every clock, and the miter makes both
// versions of the unit see the same word, so the array can be left out once the ports are compared.
module sram_256x64 (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] read_data
);

  (* anyseq *) logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
