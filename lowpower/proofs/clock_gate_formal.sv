// Clock gate for the unit proofs

// The kit cell's function: the enable, or the test enable, is latched while the clock is low, and the clock
// passes while the latch holds a one. The proofs run with multiclock on, so the latch and the gated clock
// step with the solver's global clock.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  assign gated_clk = clk & open;

endmodule
