// Bus path and input rules test
`timescale 1ns/1ps

module control_tb;

  // register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] FIRST_BEAT = 16'h0004;
  localparam logic [15:0] ITER_LIMIT = 16'h0008;
  localparam logic [15:0] THRESH_LO = 16'h000C;
  localparam logic [15:0] THRESH_HI = 16'h0010;
  localparam logic [15:0] SWITCH_LO = 16'h0014;
  localparam logic [15:0] SWITCH_HI = 16'h0018;
  localparam logic [15:0] STATUS = 16'h001C;
  localparam logic [15:0] STEP_INFO = 16'h0020;
  localparam logic [15:0] CYCLES = 16'h0024;
  localparam logic [15:0] LANE_COUNT = 16'h0028;
  localparam logic [15:0] BANK = 16'h1000;
  localparam logic [15:0] GATHER = 16'h2000;
  localparam logic [15:0] STORE_A = 16'h3000;
  localparam logic [15:0] STORE_B = 16'h3800;

  localparam int BUSY = 1;
  localparam int LATE_INPUT = 2;
  localparam int STROBE_REFUSED = 3;
  localparam int PACKET_ERROR = 4;
  localparam int DISCARD_PENDING = 8;

  localparam int WAIT_LIMIT = 200;

  // clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;

  always #3.6495 clk_core = ~clk_core;

  initial begin
    #2.3;
    forever #6.25 hclk = ~hclk;
  end

  // ports
  logic        step_strobe = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;

  alabaster_pcg dut (
    .step_strobe   (step_strobe),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hreadyout),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", message);
    end
  endfunction

  // Count core edges; every process that wakes on an edge reads the count
  // before it steps, so differences give edges from the strobe.
  longint edge_count = 0;
  longint strobe_base = 0;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  function automatic longint core_edge();
    return edge_count - strobe_base;
  endfunction

  // AHB master: one transfer, or none if a bus reset cuts it
  typedef enum int {OKAY, ERROR, CUT} response_t;

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output response_t response,
                          output int waits);
    logic error_first;
    waits = 0;
    error_first = 1'b0;
    response = CUT;
    read_data = 32'd0;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    if (!hresetn) begin
      hsel = 1'b0;
      htrans = 2'b00;
      return;
    end
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        return;
      end
      if (hreadyout) begin
        break;
      end
      error_first = hresp;
      waits++;
      if (waits > WAIT_LIMIT) begin
        $display("FAIL: transfer to %h never completed", address);
        failed++;
        $finish;
      end
    end
    if (hresp) begin
      response = ERROR;
      check(error_first, $sformatf("ERROR at %h has its first cycle", address));
    end else begin
      response = OKAY;
      read_data = hrdata;
    end
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    response_t   response;
    int          waits;
    transfer(1'b1, address, data, 3'd2, unused, response, waits);
    check(response == OKAY, $sformatf("write %h = %h answers OKAY", address, data));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    response_t   response;
    int          waits;
    transfer(1'b0, address, 32'd0, 3'd2, value, response, waits);
    check(response == OKAY && value == expected,
          $sformatf("read %h = %h (response %s), expected %h", address, value, response.name(), expected));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address, input logic [2:0] size);
    logic [31:0] unused;
    response_t   response;
    int          waits;
    transfer(write, address, 32'hDEAD_BEEF, size, unused, response, waits);
    check(response == ERROR, $sformatf("%s %h size %0d answers ERROR", write ? "write" : "read", address, size));
  endtask

  // Two transfers with the second address phase in the first one's last data cycle
  task automatic pipelined_pair(input logic [15:0] first_address, input logic [31:0] first_data,
                                input logic [15:0] second_address, input logic [31:0] expected);
    int waits;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = first_address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #1;
    hwdata = first_data;
    haddr = second_address;
    hwrite = 1'b0;
    waits = 0;
    forever begin
      @(posedge hclk);
      waits++;
      if (hreadyout || waits > WAIT_LIMIT) begin
        break;
      end
    end
    check(hreadyout && !hresp, "pipelined write completes");
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    forever begin
      @(posedge hclk);
      waits++;
      if (hreadyout || waits > WAIT_LIMIT) begin
        break;
      end
    end
    check(hreadyout && !hresp && hrdata == expected,
          $sformatf("pipelined read %h = %h, expected %h", second_address, hrdata, expected));
  endtask

  task automatic core_reset(input int bus_cycles);
    rst_core_n = 1'b0;
    repeat (bus_cycles) @(posedge hclk);
    #0.7;
    rst_core_n = 1'b1;
  endtask

  task automatic bus_reset(input int bus_cycles);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (bus_cycles) @(posedge hclk);
    #0.9;
    hresetn = 1'b1;
  endtask

  // Step stimulus
  task automatic strobe_now();
    @(posedge clk_core);
    #1;
    step_strobe = 1'b1;
    @(posedge clk_core);
    strobe_base = edge_count;
    #1;
    step_strobe = 1'b0;
  endtask

  // Present a packet of count beats without gaps, tlast on beat last_beat
  longint accepted_edges [$];

  task automatic send_packet(input int count, input int last_beat);
    for (int beat = 0; beat < count; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {32'(beat), 32'(beat)};
      s_axis_tlast = beat == last_beat;
      forever begin
        @(posedge clk_core);
        if (s_axis_tready) begin
          break;
        end
      end
      accepted_edges.push_back(core_edge());
      #1;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Watch the output stream, with random backpressure while stall_output is set
  longint      first_beat_edge = -1;
  longint      last_beat_edge = -1;
  int          beats_seen = 0;
  int          tlast_beat = -1;
  logic [63:0] beat_three = '0;
  logic        stall_output = 1'b0;

  always @(posedge clk_core) begin
    #0.5;
    m_axis_tready = !stall_output || ($urandom % 3 != 0);
  end

  always @(posedge clk_core) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (beats_seen == 0) begin
        first_beat_edge = core_edge();
      end
      if (beats_seen == 3) begin
        beat_three = m_axis_tdata;
      end
      if (m_axis_tlast) begin
        tlast_beat = beats_seen;
        last_beat_edge = core_edge();
      end
      beats_seen++;
    end
  end

  function automatic void clear_stream();
    first_beat_edge = -1;
    last_beat_edge = -1;
    beats_seen = 0;
    tlast_beat = -1;
    accepted_edges.delete();
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value);
    response_t response;
    int        waits;
    transfer(1'b0, address, 32'd0, 3'd2, value, response, waits);
    check(response == OKAY, $sformatf("read %h answers OKAY", address));
  endtask

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

  // Test sequence
  logic [31:0] value;
  response_t   response;
  int          waits;
  int          error_count;
  int          okay_count;

  initial begin
    $display("control_tb: reset");
    repeat (6) @(posedge hclk);
    #0.5;
    rst_core_n = 1'b1;
    hresetn = 1'b1;

    // Reset values
    $display("control_tb: reset values");
    read_expect(CTRL, 32'h0);
    read_expect(FIRST_BEAT, 32'd6400);
    read_expect(ITER_LIMIT, 32'd8);
    read_expect(THRESH_LO, 32'h0);
    read_expect(THRESH_HI, 32'h0);
    read_expect(SWITCH_LO, 32'h0);
    read_expect(SWITCH_HI, 32'h0);
    read_expect(STATUS, 32'h1);
    read_expect(STEP_INFO, 32'h0);
    read_expect(CYCLES, 32'h0);
    read_expect(LANE_COUNT, 32'd4);

    // Configuration registers
    $display("control_tb: configuration registers");
    write_ok(CTRL, 32'h0001_0F00);
    read_expect(CTRL, 32'h0000_0F00);
    read_expect(STATUS, 32'h0);
    write_ok(FIRST_BEAT, 32'd10);
    read_expect(FIRST_BEAT, 32'd64);
    write_ok(FIRST_BEAT, 32'hFFFF_E000 | 32'd7000);
    read_expect(FIRST_BEAT, 32'd7000);
    write_ok(ITER_LIMIT, 32'hFFFF_FFF3);
    read_expect(ITER_LIMIT, 32'd3);
    write_ok(THRESH_LO, 32'h89AB_CDEF);
    write_ok(THRESH_HI, 32'hFFFF_8123);
    read_expect(THRESH_LO, 32'h89AB_CDEF);
    read_expect(THRESH_HI, 32'h0000_8123);
    write_ok(SWITCH_LO, 32'h1234_5678);
    write_ok(SWITCH_HI, 32'h9ABC_DEF0);
    read_expect(SWITCH_LO, 32'h1234_5678);
    read_expect(SWITCH_HI, 32'h9ABC_DEF0);
    write_ok(STEP_INFO, 32'hFFFF_FFFF);
    read_expect(STEP_INFO, 32'h0);
    write_ok(STATUS, 32'hFFFF_FFFF);
    read_expect(STATUS, 32'h0);

    // Memories while stopped
    $display("control_tb: memory access");
    for (int lane = 0; lane < 4; lane++) begin
      write_ok(BANK + 16'(lane * 'h400) + 16'h0, 32'hB000_0000 + 32'(lane));
      write_ok(BANK + 16'(lane * 'h400) + 16'h3FC, 32'hB0FF_0000 + 32'(lane));
      write_ok(GATHER + 16'(lane * 'h400) + 16'h204, 32'h6000_0000 + 32'(lane));
    end
    for (int lane = 0; lane < 4; lane++) begin
      read_expect(BANK + 16'(lane * 'h400) + 16'h0, 32'hB000_0000 + 32'(lane));
      read_expect(BANK + 16'(lane * 'h400) + 16'h3FC, 32'hB0FF_0000 + 32'(lane));
      read_expect(GATHER + 16'(lane * 'h400) + 16'h204, 32'h6000_0000 + 32'(lane));
    end
    write_ok(STORE_A + 16'h18, 32'hAAAA_0001);
    write_ok(STORE_A + 16'h1C, 32'hAAAA_0002);
    write_ok(STORE_B + 16'h7F8, 32'hBBBB_0001);
    write_ok(STORE_B + 16'h7FC, 32'hBBBB_0002);
    read_expect(STORE_A + 16'h18, 32'hAAAA_0001);
    read_expect(STORE_A + 16'h1C, 32'hAAAA_0002);
    read_expect(STORE_B + 16'h7F8, 32'hBBBB_0001);
    read_expect(STORE_B + 16'h7FC, 32'hBBBB_0002);
    write_ok(STORE_A + 16'h18, 32'hCCCC_0001);
    read_expect(STORE_A + 16'h18, 32'hAAAA_0001);
    pipelined_pair(THRESH_LO, 32'h0BAD_F00D, STORE_A + 16'h1C, 32'hAAAA_0002);
    read_expect(THRESH_LO, 32'h0BAD_F00D);

    // Transfers that receive ERROR
    $display("control_tb: ERROR responses");
    expect_error(1'b0, 16'h002C, 3'd2);
    expect_error(1'b1, 16'h0040, 3'd2);
    expect_error(1'b0, 16'h0FFC, 3'd2);
    expect_error(1'b0, 16'h4000, 3'd2);
    expect_error(1'b1, 16'hFFFC, 3'd2);
    expect_error(1'b0, 16'h0002, 3'd2);
    expect_error(1'b1, 16'h0004, 3'd1);
    expect_error(1'b0, 16'h0000, 3'd0);
    expect_error(1'b0, 16'h0000, 3'd3);
    read_expect(FIRST_BEAT, 32'd7000);
    write_ok(CTRL, 32'h0000_0001);
    expect_error(1'b1, BANK + 16'h10, 3'd2);
    expect_error(1'b0, BANK, 3'd2);
    expect_error(1'b1, STORE_A + 16'h18, 3'd2);
    expect_error(1'b1, SWITCH_LO, 3'd2);
    read_expect(SWITCH_LO, 32'h1234_5678);
    write_ok(CTRL, 32'h0000_0000);
    read_expect(STORE_A + 16'h18, 32'hAAAA_0001);
    read_expect(BANK + 16'h10, 32'h0);

    // Core reset in each cycle of a transfer
    $display("control_tb: core reset during transfers");
    error_count = 0;
    okay_count = 0;
    for (int delay = 0; delay < 14; delay++) begin
      write_ok(THRESH_LO, 32'h5555_0000 + 32'(delay));
      fork
        transfer(1'b0, THRESH_LO, 32'd0, 3'd2, value, response, waits);
        begin
          repeat (delay) @(posedge hclk);
          #3;
          core_reset(5);
        end
      join
      if (response == ERROR) begin
        error_count++;
      end else begin
        okay_count++;
        check(value == 32'h5555_0000 + 32'(delay), $sformatf("read before the core reset returns %h", value));
      end
      check(response != CUT, "transfer ends");
      // An access right after the release may see the core in reset
      transfer(1'b0, STATUS, 32'd0, 3'd2, value, response, waits);
      check(response == ERROR || value == 32'h1, $sformatf("first status after core reset %h", value));
      repeat (4) @(posedge hclk);
      read_expect(STATUS, 32'h1);
      read_expect(THRESH_LO, 32'h0);
      write_ok(CTRL, 32'h0001_0000);
    end
    $display("control_tb: %0d reads cut by the core reset, %0d completed before it", error_count, okay_count);
    check(error_count >= 4, "reads that meet a core reset end with ERROR");

    // A transfer that starts while the core is held in reset
    rst_core_n = 1'b0;
    repeat (4) @(posedge hclk);
    expect_error(1'b0, CTRL, 3'd2);
    expect_error(1'b1, THRESH_LO, 3'd2);
    rst_core_n = 1'b1;
    repeat (8) @(posedge hclk);
    read_expect(THRESH_LO, 32'h0);
    write_ok(CTRL, 32'h0001_0000);

    // Bus reset in each cycle of a write
    $display("control_tb: bus reset during transfers");
    for (int delay = 0; delay < 14; delay++) begin
      write_ok(THRESH_LO, 32'h0000_1111);
      fork
        transfer(1'b1, THRESH_LO, 32'h7777_0000 + 32'(delay), 3'd2, value, response, waits);
        begin
          repeat (delay) @(posedge hclk);
          #2;
          bus_reset(4);
        end
      join
      // The first access after the bus reset completes normally
      transfer(1'b0, THRESH_LO, 32'd0, 3'd2, value, response, waits);
      check(response == OKAY && (value == 32'h0000_1111 || value == 32'h7777_0000 + 32'(delay)),
            $sformatf("write met by a bus reset is done once or not at all (%h)", value));
    end
    read_expect(CTRL, 32'h0);

    // Input rules: strobes while stopped are discarded
    $display("control_tb: input rules");
    write_ok(FIRST_BEAT, 32'd1500);
    clear_stream();
    strobe_now();
    send_packet(65, 64);
    check(accepted_edges[0] == 2, $sformatf("discarded packet starts at edge %0d", accepted_edges[0]));
    check(accepted_edges[64] == 66, "discarded packet ends at edge 66");
    wait_core(4);
    check(!s_axis_tready, "tready low with no packet due");
    read_expect(STATUS, 32'h0);

    // A packet before its strobe waits, then ends at L = 66
    write_ok(CTRL, 32'h0001_0001);
    clear_stream();
    fork
      send_packet(65, 64);
      begin
        wait_core(20);
        check(accepted_edges.size() == 0, "packet before its strobe waits");
        strobe_now();
      end
    join
    check(accepted_edges[0] == 2 && accepted_edges[64] == 66,
          $sformatf("step packet accepted from edge %0d to %0d", accepted_edges[0], accepted_edges[64]));
    wait_core(2);
    check(!s_axis_tready, "tready low after the step packet");

    // A strobe during the step is refused and its packet dropped from edge 2
    wait_core(300);
    clear_stream();
    strobe_now();
    send_packet(65, 64);
    check(accepted_edges[0] == 2, $sformatf("refused strobe's packet starts at edge %0d", accepted_edges[0]));
    read_value(STATUS, value);
    check(value[BUSY] && value[STROBE_REFUSED], $sformatf("busy and refused after a strobe during a step (%h)", value));
    forever begin
      @(posedge clk_core);
      if (last_beat_edge >= 0) begin
        break;
      end
    end
    check(beats_seen == 64 && tlast_beat == 63, $sformatf("%0d output beats, tlast on beat %0d", beats_seen, tlast_beat));
    check(last_beat_edge - first_beat_edge == 63, $sformatf("output beats from edge %0d to %0d", first_beat_edge, last_beat_edge));
    check(beat_three == 64'hFFAA_0002_FFAA_0001, $sformatf("beat 3 carries the stored x pair (%h)", beat_three));
    wait_core(4);
    read_value(STATUS, value);
    check(!value[BUSY], "step ends after its last beat");
    write_ok(STATUS, 32'hFC);

    // A malformed packet sets PACKET_ERROR; the output keeps its order under backpressure
    clear_stream();
    strobe_now();
    send_packet(10, 9);
    stall_output = 1'b1;
    forever begin
      @(posedge clk_core);
      if (last_beat_edge >= 0) begin
        break;
      end
    end
    stall_output = 1'b0;
    check(beats_seen == 64 && tlast_beat == 63 && beat_three == 64'hFFAA_0002_FFAA_0001 && first_beat_edge >= 1500,
          $sformatf("%0d beats under backpressure, tlast on beat %0d", beats_seen, tlast_beat));
    read_value(STATUS, value);
    check(value[PACKET_ERROR] && !value[LATE_INPUT], $sformatf("early tlast sets PACKET_ERROR (%h)", value));
    write_ok(STATUS, 32'hFC);
    write_ok(FIRST_BEAT, 32'd64);
    clear_stream();
    strobe_now();
    send_packet(65, 64);
    check(accepted_edges[53] == 55 && accepted_edges[54] > 56 + 63,
          $sformatf("late packet is cut at edge %0d and resumes at %0d", accepted_edges[53], accepted_edges[54]));
    check(first_beat_edge == 64, $sformatf("first beat at edge %0d with F = 64", first_beat_edge));
    wait_core(10);
    read_value(STATUS, value);
    check(value[LATE_INPUT] && !value[PACKET_ERROR] && !value[DISCARD_PENDING],
          $sformatf("late packet sets LATE_INPUT (%h)", value));
    read_expect(STEP_INFO, 32'h0003_0200);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
