// AXI4-Stream protocol checks
`timescale 1ns/1ps

module axis_rules #(
  parameter string NAME = "axis",
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             valid,
  input  logic             ready,
  input  logic             last,
  input  logic [WIDTH-1:0] data,
  output int               violations
);

  logic             stalled = 1'b0;
  logic [WIDTH-1:0] stalled_data = '0;
  logic             stalled_last = 1'b0;

  initial violations = 0;

  function automatic void report(input string message);
    violations++;
    $display("BENCH FAIL: [%0t] %s: %s", $realtime, NAME, message);
  endfunction

  // A reset may withdraw a beat, so the stall record is dropped on reset.
  always @(posedge clk or negedge reset_n) begin
    if (reset_n !== 1'b1) begin
      stalled <= 1'b0;
    end else begin
      if (valid !== 1'b0 && valid !== 1'b1)
        report("tvalid is unknown");
      if (ready !== 1'b0 && ready !== 1'b1)
        report("tready is unknown");
      if (stalled) begin
        if (valid !== 1'b1)
          report("tvalid withdrawn before the beat was accepted");
        else if (data !== stalled_data || last !== stalled_last)
          report($sformatf("beat changed while stalled: tdata %h -> %h, tlast %b -> %b",
                           stalled_data, data, stalled_last, last));
      end
      if (valid === 1'b1 && $isunknown({data, last}))
        report("tdata or tlast unknown while tvalid is high");
      stalled      <= (valid === 1'b1 && ready !== 1'b1);
      stalled_data <= data;
      stalled_last <= last;
    end
  end

endmodule
