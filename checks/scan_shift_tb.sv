// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;
  localparam int SIGNATURE_AT = 16;
  localparam real PERIOD = 40.0;
  localparam int REPORTED_MISMATCHES = 4;

  // block ports
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        step_strobe = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic        hready = 1'b1;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  alabaster_pcg dut (.*);

  int length [CHAINS];
  int mismatches [CHAINS];
  int longest = 0;

  // Pattern: a walking one, the chain's own signature and its complement, then alternating bits
  function automatic logic pattern(int chain, int cycle);
    logic [7:0] signature = 8'hA0 | 8'(chain);
    if (cycle < 0 || cycle >= length[chain] + MARGIN) return 1'b0;
    if (cycle < SIGNATURE_AT) return cycle == 0;
    if (cycle < SIGNATURE_AT + 8) return signature[cycle - SIGNATURE_AT];
    if (cycle < SIGNATURE_AT + 16) return !signature[cycle - SIGNATURE_AT - 8];
    return cycle[0];
  endfunction

  initial begin
    string key;
    int failed = 0;

    // Read each chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain]) || length[chain] < 1) begin
        $display("scan shift: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", CHAINS, longest,
             2 * longest + MARGIN, PERIOD);

    // Shift: scan_in changes while the clocks are low, scan_out is sampled before each rising edge,
    // so a bit put in at cycle t must be seen at cycle t + length
    for (int cycle = 0; cycle < 2 * longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < 2 * length[chain] + MARGIN
            && scan_out[chain] !== pattern(chain, cycle - length[chain])) begin
          if (mismatches[chain] < REPORTED_MISMATCHES)
            $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     pattern(chain, cycle - length[chain]));
          mismatches[chain]++;
        end
      end
      #(PERIOD / 4);
      clk_core = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      hclk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
               length[chain] + MARGIN, mismatches[chain]);
      if (mismatches[chain] != 0) failed++;
    end
    if (failed != 0) $display("scan shift: %0d chains FAIL", failed);
    else $display("scan shift: all chains PASS");
    $finish;
  end

endmodule
