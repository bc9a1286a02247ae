// AHB-Lite slave response checks
`timescale 1ns/1ps

module ahb_lite_rules #(
  parameter int WAIT_LIMIT = 160
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output int          violations,
  output int          transfers,
  output int          errors
);

  logic data_phase = 1'b0;
  logic idle_phase = 1'b0;
  logic data_write = 1'b0;
  logic error_first = 1'b0;
  int   waits = 0;

  initial begin
    violations = 0;
    transfers = 0;
    errors = 0;
  end

  function automatic void report(input string message);
    violations++;
    $display("BENCH FAIL: [%0t] AHB: %s", $realtime, message);
  endfunction

  // check hreadyout in reset from the second edge on
  logic reset_before = 1'b0;
  always @(posedge hclk) begin
    if (hresetn === 1'b0 && reset_before && hreadyout !== 1'b1)
      report("hreadyout is not high during hresetn");
    reset_before <= (hresetn === 1'b0);
  end

  always @(posedge hclk or negedge hresetn) begin
    if (hresetn !== 1'b1) begin
      data_phase  <= 1'b0;
      idle_phase  <= 1'b0;
      error_first <= 1'b0;
      waits       <= 0;
    end else begin
      if ((data_phase || idle_phase) && $isunknown({hreadyout, hresp}))
        report($sformatf("hreadyout/hresp unknown (%b/%b)", hreadyout, hresp));

      // two-cycle ERROR form
      if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
        report($sformatf("ERROR response: second cycle has hresp %b, hreadyout %b", hresp, hreadyout));
      if (data_phase && !error_first && hresp === 1'b1 && hreadyout === 1'b1)
        report("ERROR response without its first cycle (hresp high, hreadyout low)");
      error_first <= data_phase && (hresp === 1'b1 && hreadyout === 1'b0);

      // IDLE or BUSY transfers to the slave: zero-wait OKAY
      if (idle_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
        report($sformatf("hreadyout %b, hresp %b in the data phase of an IDLE transfer", hreadyout, hresp));
      if (data_phase) begin
        if (hreadyout === 1'b1) begin
          transfers++;
          if (hresp === 1'b1)
            errors++;
          else if (!data_write && $isunknown(hrdata))
            report("hrdata unknown at the end of an OKAY read");
        end else begin
          waits <= waits + 1;
          if (waits == WAIT_LIMIT)
            report($sformatf("transfer still waiting after %0d hclk cycles", WAIT_LIMIT));
        end
      end

      // the address phase is taken only when hready is high
      if (hready === 1'b1) begin
        data_phase <= (hsel === 1'b1 && htrans[1] === 1'b1);
        idle_phase <= (hsel === 1'b1 && htrans[1] === 1'b0);
        data_write <= hwrite;
        waits      <= 0;
      end else if (idle_phase) begin
        idle_phase <= 1'b0;
      end
    end
  end

endmodule
