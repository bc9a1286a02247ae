// Proof stimulus timing

module edge_timing #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] stimulus
);

  logic first_step = 1'b1;

  // The inputs act as if driven by flops of clk, so they change only in the
  // step of a rising edge. The reset may assert at any step but is released
  // only at a rising edge, as the reset synchronizer releases it.
  always @($global_clock) begin
    first_step <= 1'b0;
    if (first_step) begin
      assume (!rst_n);
    end else begin
      assume (clk != $past(clk));
      if (!(clk & !$past(clk))) begin
        assume (stimulus == $past(stimulus));
        assume (!rst_n | $past(rst_n));
      end
    end
  end

endmodule
