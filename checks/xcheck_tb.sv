// Unknown-value check of the control outputs
`timescale 1ns/1ps

module xcheck_tb;

  localparam real BUS_PERIOD = 12.5;
  localparam real BUS_PHASE = 3.1;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 50;
  localparam int BUS_WAIT_LIMIT = 100;
  localparam int REPORTED = 10;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [15:0] FIRST_BEAT_ADDRESS = 16'h0004;
  localparam logic [15:0] LANES_ADDRESS = 16'h0028;

  // block ports, every input idle and known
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
  logic        m_axis_tready = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = HTRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // The only slave on the bus; the interconnect reads a low hreadyout as a wait and anything else as ready,
  // so that the inputs stay known whatever the block drives
  wire hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  alabaster_pcg dut (.*);

  // core clock period, 7.299 ns unless the run names another
  real core_period = 7.299;
  initial void'($value$plusargs("core_period_ns=%f", core_period));
  always #(core_period / 2) clk_core = !clk_core;
  initial begin
    #(BUS_PHASE);
    forever #(BUS_PERIOD / 2) hclk = !hclk;
  end

  // Check the control outputs in the middle of every cycle of each clock
  bit checking = 1'b0;
  int unknowns = 0;
  int checks = 0;
  string phase = "reset";

  task automatic check_outputs(input string clock);
    logic [13:0] outputs = {s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp, scan_out};
    checks++;
    if (!$isunknown(outputs)) return;
    unknowns++;
    if (unknowns <= REPORTED)
      $display("xcheck: %0.1f ns, %s, %s low: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b hreadyout %b hresp %b scan_out %b",
               $realtime, phase, clock, s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp, scan_out);
  endtask

  always @(negedge clk_core) if (checking) check_outputs("clk_core");
  always @(negedge hclk) if (checking) check_outputs("hclk");

  // One AHB-Lite transfer: address phase, then the data phase until hreadyout
  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waits = 0;
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    hwrite <= write;
    htrans <= HTRANS_NONSEQ;
    do @(posedge hclk); while (hready !== 1'b1);
    hsel <= 1'b0;
    htrans <= HTRANS_IDLE;
    hwdata <= write ? data : '0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < BUS_WAIT_LIMIT);
    if (hreadyout !== 1'b1) begin
      unknowns++;
      $display("xcheck: %s of %h ends with hreadyout %b after %0d cycles", write ? "write" : "read", address,
               hreadyout, waits);
    end else if (!write && $isunknown(hrdata)) begin
      unknowns++;
      $display("xcheck: read of %h returns %h", address, hrdata);
    end
    $display("xcheck: %s of %h, %0d wait cycles, hresp %b%s", write ? "write" : "read", address, waits, hresp,
             write ? "" : $sformatf(", data %h", hrdata));
    hwdata <= '0;
  endtask

  initial begin
    automatic string withheld = "";
    void'($value$plusargs("withhold_reset=%s", withheld));
    if (!(withheld inside {"", "core", "bus", "both"})) begin
      $display("xcheck: unknown reset '%s' to withhold", withheld);
      $fatal(1, "bad plusarg");
    end

    // Assert both resets with an edge, hold them for eight bus cycles, release them
    #1;
    $display("xcheck: clk_core period %.3f ns", core_period);
    if (!(withheld inside {"core", "both"})) rst_core_n = 1'b0;
    if (!(withheld inside {"bus", "both"})) hresetn = 1'b0;
    $display("xcheck: resets asserted%s", withheld == "" ? "" : $sformatf(", withheld: %s", withheld));
    #(8 * BUS_PERIOD);
    hresetn = 1'b1;
    #(0.37 * core_period);
    rst_core_n = 1'b1;
    repeat (4) @(posedge hclk);

    // Idle inputs
    checking = 1'b1;
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("xcheck: %0d idle core cycles checked", IDLE_CYCLES);

    // A short register access: write FIRST_BEAT, read it back, read LANES
    phase = "access";
    bus_access(1'b1, FIRST_BEAT_ADDRESS, 32'd512);
    bus_access(1'b0, FIRST_BEAT_ADDRESS, '0);
    bus_access(1'b0, LANES_ADDRESS, '0);
    phase = "after access";
    repeat (TAIL_CYCLES) @(posedge clk_core);

    $display("xcheck: %0d checks, %0d with an unknown control output", checks, unknowns);
    if (unknowns != 0) begin
      $display("xcheck: FAIL");
      $error("unknown control outputs after reset");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
