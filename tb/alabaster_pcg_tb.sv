// Alabaster-PCG testbench
`timescale 1ns/1ps

module alabaster_pcg_tb;

  // register map
  localparam logic [15:0] CTRL_ADDRESS       = 16'h0000;
  localparam logic [15:0] FIRST_BEAT_ADDRESS = 16'h0004;
  localparam logic [15:0] ITER_LIMIT_ADDRESS = 16'h0008;
  localparam logic [15:0] THRESH_LO_ADDRESS  = 16'h000C;
  localparam logic [15:0] THRESH_HI_ADDRESS  = 16'h0010;
  localparam logic [15:0] SWITCH_LO_ADDRESS  = 16'h0014;
  localparam logic [15:0] SWITCH_HI_ADDRESS  = 16'h0018;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h001C;
  localparam logic [15:0] STEP_INFO_ADDRESS  = 16'h0020;
  localparam logic [15:0] CYCLES_ADDRESS     = 16'h0024;
  localparam logic [15:0] LANES_ADDRESS      = 16'h0028;
  localparam logic [15:0] BANK_BASE          = 16'h1000;
  localparam logic [15:0] GATHER_BASE        = 16'h2000;
  localparam logic [15:0] STORE_A_BASE       = 16'h3000;
  localparam logic [15:0] STORE_B_BASE       = 16'h3800;

  localparam logic [31:0] CTRL_ENABLE    = 32'h0000_0001;
  localparam logic [31:0] CTRL_LOAD_DONE = 32'h0001_0000;

  // STATUS bits
  localparam int MODEL_INVALID   = 0;
  localparam int BUSY            = 1;
  localparam int LATE_INPUT      = 2;
  localparam int STROBE_REFUSED  = 3;
  localparam int PACKET_ERROR    = 4;
  localparam int BREAKDOWN       = 5;
  localparam int OVERFLOW        = 6;
  localparam int MODEL_ERROR     = 7;
  localparam int DISCARD_PENDING = 8;
  localparam logic [31:0] STICKY_BITS = 32'h0000_00FC;

  // flags of a step in steps.hex
  localparam int FLAG_CONVERGED    = 0;
  localparam int FLAG_SKIPPED      = 1;
  localparam int FLAG_LATE         = 2;
  localparam int FLAG_PACKET_ERROR = 3;
  localparam int FLAG_BREAKDOWN    = 4;
  localparam int FLAG_OVERFLOW     = 5;
  localparam int FLAG_REFUSED      = 6;
  localparam int FLAG_OUTPUT       = 7;

  // schedule figures of the specification
  localparam int T_ITER   = 608;
  localparam int T_PATCH  = 328;
  localparam int PREFETCH = 8;
  localparam int FIRST_BEAT_RESET = 6400;
  localparam longint NEVER = 64'd1 << 60;

  localparam logic [15:0] UNMAPPED [9] = '{16'h002C, 16'h0030, 16'h0100, 16'h0FFC, 16'h4000, 16'h7FFC,
                                           16'h8000, 16'hC000, 16'hFFFC};

  localparam int STEP_WORDS  = 138;
  localparam int MAX_STEPS   = 64;
  localparam int MAX_RECORDS = 320;
  localparam int LOAD_WORDS  = 4096;
  localparam int MAX_ERRORS  = 12;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_TIMEOUT = 3;
  localparam int BUS_WAIT_LIMIT = 150;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // run settings
  string test_name = "workload";
  int    seed = 1;
  real   core_period_ns = 7.299;
  real   bus_period_ns = 12.5;
  real   bus_phase_ns = 3.1;
  int unsigned random_state = 32'h2545_F491;

  // clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;

  // block ports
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

  // a second slave on the bus, for transfers with hsel low
  logic other_slave_active = 1'b0;
  logic other_slave_ready = 1'b1;
  wire  hready = other_slave_active ? other_slave_ready : hreadyout;

  alabaster_pcg dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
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
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // protocol monitors
  int m_axis_violations;
  int s_axis_violations;
  int ahb_violations;
  int ahb_transfers;
  int ahb_errors;

  axis_rules #(.NAME("m_axis")) u_m_axis_rules (
    .clk(clk_core), .reset_n(rst_core_n), .valid(m_axis_tvalid), .ready(m_axis_tready),
    .last(m_axis_tlast), .data(m_axis_tdata), .violations(m_axis_violations));

  axis_rules #(.NAME("s_axis")) u_s_axis_rules (
    .clk(clk_core), .reset_n(rst_core_n), .valid(s_axis_tvalid), .ready(s_axis_tready),
    .last(s_axis_tlast), .data(s_axis_tdata), .violations(s_axis_violations));

  ahb_lite_rules u_ahb_rules (
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .htrans(htrans), .hwrite(hwrite), .hready(hready),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .violations(ahb_violations), .transfers(ahb_transfers), .errors(ahb_errors));

  // ---------------------------------------------------------------------------
  // reporting

  int error_count = 0;
  int note_count = 0;
  bit finishing = 1'b0;
  longint core_edge = 0;
  bit beat_log = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL: [core %0d] %s", core_edge, message);
  endfunction

  function automatic void note(input string message);
    note_count++;
    $display("NOTE: [core %0d] %s", core_edge, message);
  endfunction

  function automatic void progress(input string message);
    $display("[core %0d] %s", core_edge, message);
  endfunction

  function automatic int total_errors();
    return error_count + m_axis_violations + s_axis_violations + ahb_violations;
  endfunction

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("[core %0d] %0d AHB transfers (%0d ERROR responses), %0d notes",
             core_edge, ahb_transfers, ahb_errors, note_count);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in test %s", total_errors(), test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  always @(posedge clk_core)
    if (total_errors() >= MAX_ERRORS && !finishing) begin
      $display("[core %0d] stopping after %0d failed checks", core_edge, total_errors());
      finish_run();
    end

  // ---------------------------------------------------------------------------
  // random numbers (own generator, so that every simulator draws the same)

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // core cycle count and scan inputs

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
    scan_in   <= 8'(random_next());
  end

  // wait in clk_core context until the posedge whose index is at_edge
  task automatic wait_core_edge(input longint at_edge);
    do @(posedge clk_core); while (core_edge < at_edge);
  endtask

  // wait in hclk context until core edge at_edge has passed, then align to hclk
  task automatic wait_core_then_bus(input longint at_edge);
    if (core_edge < at_edge) wait (core_edge >= at_edge);
    @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // beat log: with +beat_log, every accepted output beat, counted in clk_core
  // edges from the last core reset release. The lines go to the run's output
  // behind the tag "beat_log: ", because a sign-off bench writes no files.

  longint reset_end_edge = 0;
  int     log_step = 0;
  int     log_beat = 0;

  always @(posedge rst_core_n) reset_end_edge = core_edge;

  // a packet cut by a core reset closes its step number
  always @(negedge rst_core_n)
    if (log_beat != 0) begin
      log_step++;
      log_beat = 0;
    end

  always @(posedge clk_core) begin
    if (beat_log && rst_core_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      longint cycle;
      cycle = core_edge - reset_end_edge;
      if (log_beat == 0) $display("beat_log: step %0d first_beat %0d", log_step, cycle);
      $display("beat_log: step %0d beat %0d cycle %0d data %h", log_step, log_beat, cycle, m_axis_tdata);
      log_beat++;
      if (m_axis_tlast === 1'b1 || log_beat == 64) begin
        $display("beat_log: step %0d end %0d", log_step, cycle);
        log_step++;
        log_beat = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // step records: one for every strobe the bench gives

  longint     rec_strobe_edge [MAX_RECORDS];
  int         rec_case_step [MAX_RECORDS];
  int         rec_first_beat [MAX_RECORDS];
  logic [7:0] rec_flags [MAX_RECORDS];
  int         rec_iterations [MAX_RECORDS];
  int         rec_stall [MAX_RECORDS];
  int         rec_expected_l [MAX_RECORDS];
  int         rec_cycles_high [MAX_RECORDS];
  bit         rec_started [MAX_RECORDS];
  bit         rec_output [MAX_RECORDS];
  bit         rec_refused_in_step [MAX_RECORDS];
  bit         rec_has_packet [MAX_RECORDS];
  bit         rec_cancelled [MAX_RECORDS];
  bit         rec_done [MAX_RECORDS];
  bit         rec_packet_sent [MAX_RECORDS];
  longint     rec_packet_start [MAX_RECORDS];
  int         rec_beats [MAX_RECORDS];
  int         rec_tlast_beat [MAX_RECORDS];
  longint     rec_first_seen [MAX_RECORDS];
  longint     rec_last_edge [MAX_RECORDS];
  longint     rec_tlast_edge [MAX_RECORDS];
  longint     rec_packet_end [MAX_RECORDS];
  longint     rec_first_accept [MAX_RECORDS];
  logic [31:0] rec_extra_status [MAX_RECORDS];
  int         rec_pause_beat [MAX_RECORDS];
  longint     rec_resume_edge [MAX_RECORDS];
  logic [63:0] rec_packet [MAX_RECORDS][72];
  logic [63:0] rec_expect [MAX_RECORDS][64];
  int record_count = 0;

  // A variable, not a constant, so that the simulator keeps these loops rolled.
  int output_beats = 64;
  int started_since_reset = 0;
  int rec_started_number [MAX_RECORDS];

  function automatic int new_record();
    int r;
    if (record_count >= MAX_RECORDS) begin
      fail("bench: too many step records");
      return MAX_RECORDS - 1;
    end
    r = record_count;
    rec_strobe_edge[r] = 0;
    rec_case_step[r] = -1;
    rec_first_beat[r] = FIRST_BEAT_RESET;
    rec_flags[r] = '0;
    rec_iterations[r] = 0;
    rec_stall[r] = 0;
    rec_expected_l[r] = 16'hFFFE;
    rec_cycles_high[r] = 16'hFFFF;
    rec_started[r] = 1'b0;
    rec_output[r] = 1'b0;
    rec_refused_in_step[r] = 1'b0;
    rec_has_packet[r] = 1'b0;
    rec_cancelled[r] = 1'b0;
    rec_done[r] = 1'b0;
    rec_packet_sent[r] = 1'b0;
    rec_packet_start[r] = 0;
    rec_beats[r] = 0;
    rec_tlast_beat[r] = 255;
    rec_first_seen[r] = -1;
    rec_last_edge[r] = -1;
    rec_tlast_edge[r] = -1;
    rec_packet_end[r] = -1;
    rec_first_accept[r] = -1;
    rec_extra_status[r] = '0;
    rec_pause_beat[r] = -1;
    rec_resume_edge[r] = 0;
    rec_started_number[r] = 0;
    record_count = r + 1;
    return r;
  endfunction

  // ---------------------------------------------------------------------------
  // strobe driver

  longint strobe_plan_edge [$];
  int     strobe_plan_width [$];
  bit     strobe_high = 1'b0;
  longint strobe_fall_edge = 0;

  always @(posedge clk_core) begin
    if (strobe_high && core_edge + 1 >= strobe_fall_edge) begin
      step_strobe <= 1'b0;
      strobe_high = 1'b0;
    end
    if (strobe_plan_edge.size() != 0) begin
      if (core_edge + 1 == strobe_plan_edge[0]) begin
        step_strobe <= 1'b1;
        strobe_high = 1'b1;
        strobe_fall_edge = strobe_plan_edge[0] + strobe_plan_width[0];
        void'(strobe_plan_edge.pop_front());
        void'(strobe_plan_width.pop_front());
      end else if (core_edge + 1 > strobe_plan_edge[0]) begin
        fail($sformatf("bench: strobe planned for edge %0d was missed", strobe_plan_edge[0]));
        void'(strobe_plan_edge.pop_front());
        void'(strobe_plan_width.pop_front());
      end
    end
  end

  // the strobe is high at edges at_edge .. at_edge + width - 1
  function automatic void plan_strobe(input longint at_edge, input int width);
    strobe_plan_edge.push_back(at_edge);
    strobe_plan_width.push_back(width);
  endfunction

  // ---------------------------------------------------------------------------
  // input stream source: packets in strobe order, each from its start edge

  int  packet_queue [$];
  bit  source_active = 1'b0;
  int  source_record = 0;
  int  source_beat = 0;
  bit  source_paused = 1'b0;
  longint beats_accepted = 0;

  function automatic void present_beat(input int r, input int beat);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= rec_packet[r][beat];
    s_axis_tlast  <= (beat == rec_tlast_beat[r]);
  endfunction

  always @(posedge clk_core) begin
    if (source_active && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (source_beat == 0) rec_first_accept[source_record] = core_edge;
      if (source_beat == rec_tlast_beat[source_record])
        rec_tlast_edge[source_record] = core_edge;
      beats_accepted++;
      source_beat++;
      if (source_beat >= rec_beats[source_record]) begin
        rec_packet_end[source_record] = core_edge;
        rec_packet_sent[source_record] = 1'b1;
        source_active = 1'b0;
        s_axis_tvalid <= 1'b0;
        s_axis_tlast  <= 1'b0;
        s_axis_tdata  <= {random_next(), random_next()};
      end else if (source_beat == rec_pause_beat[source_record] &&
                   core_edge + 1 < rec_resume_edge[source_record]) begin
        source_paused = 1'b1;
        s_axis_tvalid <= 1'b0;
      end else begin
        present_beat(source_record, source_beat);
      end
    end
    if (source_active && source_paused && core_edge + 1 >= rec_resume_edge[source_record]) begin
      source_paused = 1'b0;
      present_beat(source_record, source_beat);
    end
    if (!source_active && packet_queue.size() != 0) begin
      if (core_edge + 1 >= rec_packet_start[packet_queue[0]]) begin
        source_record = packet_queue.pop_front();
        source_beat = 0;
        if (rec_beats[source_record] == 0) begin
          rec_packet_sent[source_record] = 1'b1;
          rec_packet_end[source_record] = core_edge;
        end else begin
          source_active = 1'b1;
          present_beat(source_record, 0);
        end
      end
    end
  end

  function automatic void queue_packet(input int r, input longint start_edge);
    rec_has_packet[r] = 1'b1;
    rec_packet_start[r] = start_edge;
    packet_queue.push_back(r);
  endfunction

  function automatic bit packets_drained();
    return packet_queue.size() == 0 && !source_active;
  endfunction

  // ---------------------------------------------------------------------------
  // output stall driver: tready low from the first-beat edge for the step's stall

  always @(posedge clk_core) begin
    bit stall;
    stall = 1'b0;
    for (int r = 0; r < record_count; r++) begin
      if (rec_output[r] && !rec_cancelled[r] && rec_stall[r] > 0) begin
        longint start;
        start = rec_strobe_edge[r] + rec_first_beat[r];
        if (core_edge + 1 >= start && core_edge + 1 < start + rec_stall[r]) stall = 1'b1;
      end
    end
    m_axis_tready <= !stall;
  end

  // ---------------------------------------------------------------------------
  // output monitor: first beat exactly at F, beats without gaps, data and tlast

  bit output_active = 1'b0;
  int output_record = 0;
  int output_beat = 0;
  int output_next = 0;
  bit output_resync = 1'b0;
  bit unexpected_reported = 1'b0;

  bit core_reset_before = 1'b0;

  always @(posedge clk_core) begin
    core_reset_before <= (rst_core_n !== 1'b1);
    if (rst_core_n !== 1'b1) begin
      if (core_reset_before && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low during the core reset");
      if (core_reset_before && s_axis_tready !== 1'b0) fail("s_axis_tready is not low during the core reset");
      output_active = 1'b0;
    end else if (!finishing) begin
      if (output_active && rec_cancelled[output_record]) output_active = 1'b0;
      while (output_next < record_count &&
             (!rec_output[output_next] || rec_cancelled[output_next] || rec_done[output_next]) &&
             !(output_active && output_next == output_record))
        output_next++;

      if (!output_active && output_next < record_count &&
          core_edge == rec_strobe_edge[output_next] + rec_first_beat[output_next]) begin
        output_resync = 1'b0;
        if (m_axis_tvalid !== 1'b1) begin
          fail($sformatf("step %0d: no first beat at edge F = %0d after the strobe (tvalid %b)",
                         rec_case_step[output_next], rec_first_beat[output_next], m_axis_tvalid));
          rec_done[output_next] = 1'b1;
          output_resync = 1'b1;
        end else begin
          output_active = 1'b1;
          output_record = output_next;
          output_beat = 0;
          rec_first_seen[output_record] = core_edge;
        end
      end else if (!output_active) begin
        if (m_axis_tvalid !== 1'b0 && !output_resync) begin
          if (!unexpected_reported)
            fail($sformatf("m_axis_tvalid %b with no output due (next due at edge %0d)", m_axis_tvalid,
                           output_next < record_count ?
                           rec_strobe_edge[output_next] + rec_first_beat[output_next] : -1));
          unexpected_reported = 1'b1;
        end else if (m_axis_tvalid === 1'b0) begin
          unexpected_reported = 1'b0;
        end
      end

      if (output_active) begin
        int r;
        r = output_record;
        if (m_axis_tvalid !== 1'b1) begin
          fail($sformatf("step %0d: tvalid fell after beat %0d of 64 (gap in the output)",
                         rec_case_step[r], output_beat));
          output_active = 1'b0;
          output_resync = 1'b1;
          rec_done[r] = 1'b1;
        end else if (m_axis_tready === 1'b1) begin
          if (m_axis_tdata !== rec_expect[r][output_beat])
            fail($sformatf("step %0d beat %0d: tdata %h, expected %h (x%0d %0d, x%0d %0d expected)",
                           rec_case_step[r], output_beat, m_axis_tdata, rec_expect[r][output_beat],
                           2 * output_beat, $signed(rec_expect[r][output_beat][31:0]),
                           2 * output_beat + 1, $signed(rec_expect[r][output_beat][63:32])));
          if (m_axis_tlast !== (output_beat == 63))
            fail($sformatf("step %0d beat %0d: tlast %b", rec_case_step[r], output_beat, m_axis_tlast));
          output_beat++;
          if (output_beat == 64) begin
            rec_last_edge[r] = core_edge;
            rec_done[r] = 1'b1;
            output_active = 1'b0;
          end
        end
      end
    end
  end

  // The core's registers leave reset at the second clk_core edge after
  // rst_core_n rises (reset synchronizer), so s_axis_tready can rise at the
  // third edge at the earliest. A release in the time step of a clock edge is
  // not judged, because the order of the two is open.
  int  edges_after_release = 3;
  bit  release_judged = 1'b0;
  real release_time = -1.0;
  real core_edge_time = -1.0;

  always @(posedge rst_core_n) begin
    edges_after_release = 0;
    release_time = $realtime;
    release_judged = (core_edge_time != $realtime);
  end

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    if (rst_core_n === 1'b1 && edges_after_release < 3) begin
      if ($realtime == release_time) release_judged = 1'b0;
      edges_after_release++;
      if (edges_after_release >= 2 && release_judged && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high at clk_core edge %0d after rst_core_n rose, before the core left reset",
                       edges_after_release - 1));
    end
  end

  function automatic void cancel_records();
    for (int r = 0; r < record_count; r++)
      if (!rec_done[r]) rec_cancelled[r] = 1'b1;
    strobe_plan_edge.delete();
    strobe_plan_width.delete();
    packet_queue.delete();
    output_active = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // AHB master

  // One process owns the bus and serves requests. Callers only post a request
  // and wait, which keeps the code that the simulator inlines at each call small.
  int          bus_requests = 0;
  int          bus_replies = 0;
  bit          request_burst = 1'b0;
  bit          request_other = 1'b0;
  bit          request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [2:0]  request_size = 3'd2;
  string       request_what = "";
  int          request_response = -1;
  logic [31:0] request_expected = '0;
  logic [31:0] request_mask = '0;
  logic [31:0] reply_data = '0;
  int          reply_response = RESP_OKAY;

  // idle cycles leave the slave selected at random, so that it sees IDLE transfers
  function automatic void bus_idle();
    hsel   <= random_next() % 2 == 0;
    htrans <= HTRANS_IDLE;
    hwrite <= 1'b0;
  endfunction

  // Drives the address phase at once and returns at the edge that ends the data
  // phase. hwdata carries noise outside write data phases.
  task automatic engine_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output int response);
    int waits;
    read_data = '0;
    response = RESP_OKAY;
    hsel   <= 1'b1;
    haddr  <= address;
    hwrite <= write;
    hsize  <= size;
    htrans <= HTRANS_NONSEQ;
    hwdata <= random_next();
    do begin
      @(posedge hclk or negedge hresetn);
      if (hresetn !== 1'b1) begin
        bus_idle();
        response = RESP_ABORTED;
        return;
      end
    end while (hready !== 1'b1);
    bus_idle();
    hwdata <= write ? data : random_next();
    waits = 0;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (hresetn !== 1'b1) begin
        response = RESP_ABORTED;
        return;
      end
      if (hreadyout === 1'b1) break;
      waits++;
      if (waits > BUS_WAIT_LIMIT) begin
        fail($sformatf("AHB %s of %h hangs: no hreadyout for %0d cycles", write ? "write" : "read",
                       address, BUS_WAIT_LIMIT));
        response = RESP_TIMEOUT;
        return;
      end
    end
    response = (hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
    read_data = hrdata;
  endtask

  function automatic string response_name(input int response);
    case (response)
      RESP_OKAY:    return "OKAY";
      RESP_ERROR:   return "ERROR";
      RESP_ABORTED: return "aborted by hresetn";
      default:      return "timeout";
    endcase
  endfunction

  // response and read data checks of a single access
  task automatic engine_checked_access();
    engine_access(request_write, request_address, request_data, request_size, reply_data, reply_response);
    if (request_response >= 0 && reply_response != request_response)
      fail($sformatf("%sAHB %s of %h (hsize %0d): %s, expected %s", request_what,
                     request_write ? "write" : "read", request_address, request_size,
                     response_name(reply_response), response_name(request_response)));
    else if (reply_response == RESP_OKAY && request_mask != 0 &&
             (reply_data & request_mask) !== (request_expected & request_mask))
      fail($sformatf("%sread %h from %h, expected %h (mask %h)", request_what, reply_data, request_address,
                     request_expected, request_mask));
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data,
                           input int expected = RESP_OKAY, input logic [2:0] size = 3'd2);
    request_burst = 1'b0;
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    request_size = size;
    request_response = expected;
    request_mask = '0;
    request_what = "";
    bus_requests++;
    wait (bus_replies == bus_requests);
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data,
                          input int expected = RESP_OKAY, input logic [2:0] size = 3'd2);
    request_burst = 1'b0;
    request_write = 1'b0;
    request_address = address;
    request_size = size;
    request_response = expected;
    request_mask = '0;
    request_what = "";
    bus_requests++;
    wait (bus_replies == bus_requests);
    data = reply_data;
  endtask

  task automatic bus_check(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    request_burst = 1'b0;
    request_write = 1'b0;
    request_address = address;
    request_size = 3'd2;
    request_response = RESP_OKAY;
    request_expected = expected;
    request_mask = mask;
    request_what = {what, ": "};
    bus_requests++;
    wait (bus_replies == bus_requests);
  endtask

  // pipelined transfers: each address phase overlaps the previous data phase
  bit          burst_write [$];
  logic [15:0] burst_address [$];
  logic [31:0] burst_data [$];
  bit          burst_sequential [$];
  bit          burst_error [$];
  logic [31:0] burst_read_data [$];

  task automatic engine_burst(input string what);
    int count;
    int issued;
    int completed;
    int in_data;
    int waits;
    bit presented;
    count = burst_address.size();
    burst_read_data.delete();
    if (count == 0) return;
    hsel   <= 1'b1;
    haddr  <= burst_address[0];
    hwrite <= burst_write[0];
    hsize  <= 3'd2;
    htrans <= HTRANS_NONSEQ;
    hwdata <= random_next();
    issued = 1;
    presented = 1'b1;
    completed = 0;
    in_data = -1;
    waits = 0;
    while (completed < count) begin
      @(posedge hclk or negedge hresetn);
      if (hresetn !== 1'b1) begin
        fail($sformatf("%s: hresetn during a burst", what));
        bus_idle();
        break;
      end
      if (hready === 1'b1) begin
        waits = 0;
        if (in_data >= 0) begin
          if (hresp !== burst_error[in_data])
            fail($sformatf("%s: %s of %h got hresp %b, expected %s", what,
                           burst_write[in_data] ? "write" : "read", burst_address[in_data], hresp,
                           burst_error[in_data] ? "ERROR" : "OKAY"));
          burst_read_data.push_back(hrdata);
          completed++;
          in_data = -1;
        end
        if (presented) begin
          in_data = issued - 1;
          hwdata <= burst_write[in_data] ? burst_data[in_data] : random_next();
          presented = 1'b0;
          if (issued < count) begin
            haddr  <= burst_address[issued];
            hwrite <= burst_write[issued];
            htrans <= burst_sequential[issued] ? HTRANS_SEQ : HTRANS_NONSEQ;
            issued++;
            presented = 1'b1;
          end else begin
            bus_idle();
          end
        end
      end else begin
        waits++;
        if (waits > BUS_WAIT_LIMIT) begin
          fail($sformatf("%s: transfer to %h hangs", what, burst_address[in_data >= 0 ? in_data : 0]));
          bus_idle();
          break;
        end
      end
    end
    burst_write.delete();
    burst_address.delete();
    burst_data.delete();
    burst_sequential.delete();
    burst_error.delete();
  endtask

  // An always process, not an initial one, so that its <= are nonblocking in
  // every simulator.
  always begin : bus_master
    wait (bus_requests != bus_replies);
    if (request_other) engine_other_slave();
    else if (request_burst) engine_burst(request_what);
    else engine_checked_access();
    bus_replies++;
  end

  // A write to another slave with two wait states, and a read of FIRST_BEAT
  // whose address phase waits through them.
  task automatic engine_other_slave();
    int waits;
    hsel   <= 1'b0;
    haddr  <= THRESH_LO_ADDRESS;
    hwrite <= 1'b1;
    hsize  <= 3'd2;
    htrans <= HTRANS_NONSEQ;
    @(posedge hclk);
    other_slave_active <= 1'b1;
    other_slave_ready  <= 1'b0;
    hwdata <= 32'hDEAD_BEEF;
    hsel   <= 1'b1;
    haddr  <= FIRST_BEAT_ADDRESS;
    hwrite <= 1'b0;
    htrans <= HTRANS_NONSEQ;
    repeat (2) @(posedge hclk);
    other_slave_ready <= 1'b1;
    @(posedge hclk);
    other_slave_active <= 1'b0;
    bus_idle();
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < BUS_WAIT_LIMIT);
    if (hresp !== 1'b0 || hrdata[12:0] !== 13'd1234)
      fail($sformatf("read after another slave's wait states: hresp %b, hrdata %h", hresp, hrdata));
  endtask

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output int response);
    request_burst = 1'b0;
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_response = -1;
    request_mask = '0;
    bus_requests++;
    wait (bus_replies == bus_requests);
    read_data = reply_data;
    response = reply_response;
  endtask

  task automatic bus_other_slave();
    request_other = 1'b1;
    bus_requests++;
    wait (bus_replies == bus_requests);
    request_other = 1'b0;
  endtask

  task automatic bus_burst(input string what);
    request_burst = 1'b1;
    request_what = what;
    bus_requests++;
    wait (bus_replies == bus_requests);
  endtask

  function automatic void burst_add(input bit write, input logic [15:0] address, input logic [31:0] data,
                                    input bit sequential = 1'b0, input bit error = 1'b0);
    burst_write.push_back(write);
    burst_address.push_back(address);
    burst_data.push_back(data);
    burst_sequential.push_back(sequential);
    burst_error.push_back(error);
  endfunction

  // ---------------------------------------------------------------------------
  // resets

  real core_release_time = 0.0;

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    cancel_records();
    started_since_reset = 0;
    any_complete_iteration = 1'b0;
    current_first_beat = FIRST_BEAT_RESET;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #(100.0 + 0.37 * random_range(0, 200));
    hresetn = 1'b1;
    #(0.29 * random_range(0, 100));
    release_core_reset();
    // let the bus side see the core leave reset
    repeat (12) @(posedge hclk);
  endtask

  // After a core reset: ERROR while the bus side still sees the reset, then
  // OKAY. The interface leaves open whether an access in the first hclk cycle
  // after the release ends with ERROR or waits out the window and completes,
  // so either is taken, and the outcome is printed.
  task automatic recover_after_core_reset(input string what, input bit first_cycle);
    logic [31:0] data;
    int response;
    int attempts;
    real start;
    real limit;
    limit = core_release_time + 2.0 * core_period_ns + 6.0 * bus_period_ns;
    attempts = 0;
    forever begin
      start = $realtime;
      bus_access(1'b0, LANES_ADDRESS, '0, 3'd2, data, response);
      attempts++;
      if (attempts == 1 && first_cycle)
        progress($sformatf("%s: access in the first hclk cycle after the core reset ended %s", what,
                           response_name(response)));
      if (response == RESP_OKAY) break;
      if (response != RESP_ERROR) begin
        fail($sformatf("%s: access after the core reset ended with %s", what, response_name(response)));
        break;
      end
      if (start > limit) begin
        fail($sformatf("%s: access %0.1f ns after the core reset release still gets ERROR", what,
                       start - core_release_time));
        break;
      end
    end
    if (response == RESP_OKAY && data[2:0] !== 3'(lanes))
      fail($sformatf("%s: LANES reads %h after the core reset", what, data));
  endtask

  // ---------------------------------------------------------------------------
  // case files

  int lanes = 0;
  int loaded_from_record = 0;
  logic [63:0] steps_mem [1 + STEP_WORDS * MAX_STEPS];
  logic [47:0] load_mem [LOAD_WORDS];
  int current_first_beat = FIRST_BEAT_RESET;
  logic [31:0] load_ctrl = '0;
  logic [31:0] load_thresh_lo = '0;
  bit any_complete_iteration = 1'b0;
  int figure_iteration_cycles = 0;
  int figure_first_beat_cycles = 0;
  int figure_step_cycles = 0;

  function automatic string case_path(input string case_name, input string file);
    return $sformatf("tests/cases/lanes%0d/%s/%s", lanes, case_name, file);
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic read_lanes();
    logic [31:0] data;
    bus_read(LANES_ADDRESS, data);
    lanes = int'(data[2:0]);
    progress($sformatf("LANES reads %0d", lanes));
    if (lanes != 3 && lanes != 4) begin
      fail($sformatf("LANES reads %0d, expected 3 or 4", lanes));
      finish_run();
    end
  endtask

  // the load list, as software writes it
  task automatic load_model(input string case_name);
    string path;
    int count;
    real start;
    path = case_path(case_name, "load.hex");
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s (run the model's case generator)", path));
      finish_run();
    end
    for (int i = 0; i < LOAD_WORDS; i++) load_mem[i] = '0;
    $readmemh(path, load_mem);
    count = -1;
    for (int i = 0; i < LOAD_WORDS; i++) begin
      if ($isunknown(load_mem[i])) begin
        fail($sformatf("%s: unreadable word %0d", path, i));
        finish_run();
      end
      if (load_mem[i] == 48'hFFFF_FFFF_FFFF) begin
        count = i;
        break;
      end
    end
    if (count <= 0) begin
      fail($sformatf("%s: no end marker", path));
      finish_run();
    end
    if (load_mem[count - 1][47:32] != CTRL_ADDRESS || load_mem[count - 1][16] !== 1'b1) begin
      fail($sformatf("%s: the list does not end with a CTRL write with LOAD_DONE", path));
      finish_run();
    end
    start = $realtime;
    progress($sformatf("loading %s: %0d writes", path, count));
    loaded_from_record = record_count;
    bus_write(CTRL_ADDRESS, 32'h0);
    for (int i = 0; i < count; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = load_mem[i][47:32];
      data = load_mem[i][31:0];
      burst_add(1'b1, address, data);
      if (address == FIRST_BEAT_ADDRESS) current_first_beat = (data[12:0] < 64) ? 64 : int'(data[12:0]);
      if (address == CTRL_ADDRESS) load_ctrl = data & ~CTRL_LOAD_DONE;
      if (address == THRESH_LO_ADDRESS) load_thresh_lo = data;
    end
    bus_burst($sformatf("load of %s", case_name));
    progress($sformatf("loaded %s in %0.1f us", case_name, ($realtime - start) / 1000.0));
    bus_check(STATUS_ADDRESS, 32'h0, 32'h1, "MODEL_INVALID after LOAD_DONE");
  endtask

  task automatic read_steps(input string case_name, output int count);
    string path;
    path = case_path(case_name, "steps.hex");
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s (run the model's case generator)", path));
      finish_run();
    end
    for (int i = 0; i < 1 + STEP_WORDS * MAX_STEPS; i++) steps_mem[i] = '0;
    $readmemh(path, steps_mem);
    count = int'(steps_mem[0]);
    if (count < 1 || count > MAX_STEPS) begin
      fail($sformatf("%s: step count %0d out of range", path, count));
      finish_run();
    end
    for (int i = 0; i < 1 + STEP_WORDS * count; i++)
      if ($isunknown(steps_mem[i])) begin
        fail($sformatf("%s: unreadable word %0d", path, i));
        finish_run();
      end
  endtask

  // records, strobes, packets and stalls for steps first .. first + count - 1
  function automatic int plan_steps(input int first, input int count, input longint first_strobe);
    longint strobe;
    int first_record;
    strobe = first_strobe;
    first_record = record_count;
    for (int s = first; s < first + count; s++) begin
      int base;
      int r;
      int gap;
      int start;
      int width;
      logic [63:0] word0;
      logic [63:0] word1;
      base = 1 + STEP_WORDS * s;
      word0 = steps_mem[base];
      word1 = steps_mem[base + 1];
      r = new_record();
      gap = int'(word0[15:0]);
      start = int'(word0[31:16]);
      rec_strobe_edge[r] = strobe;
      rec_case_step[r] = s;
      rec_beats[r] = int'(word0[39:32]);
      rec_tlast_beat[r] = int'(word0[47:40]);
      rec_expected_l[r] = int'(word0[63:48]);
      rec_first_beat[r] = int'(word1[15:0]);
      rec_iterations[r] = int'(word1[23:16]);
      rec_flags[r] = word1[31:24];
      rec_stall[r] = int'(word1[47:32]);
      rec_cycles_high[r] = int'(word1[63:48]);
      rec_started[r] = !rec_flags[r][FLAG_REFUSED];
      rec_refused_in_step[r] = rec_flags[r][FLAG_REFUSED];
      rec_output[r] = rec_flags[r][FLAG_OUTPUT];
      if (rec_beats[r] > 72) begin
        fail($sformatf("step %0d: %0d beats, more than the 72 slots", s, rec_beats[r]));
        rec_beats[r] = 72;
      end
      if (rec_iterations[r] > 15) fail($sformatf("step %0d: %0d iterations do not fit STEP_INFO", s, rec_iterations[r]));
      for (int b = 0; b < 72; b++) rec_packet[r][b] = steps_mem[base + 2 + b];
      for (int k = 0; k < output_beats; k++) rec_expect[r][k] = steps_mem[base + 74 + k];
      if (start != 16'hFFFF) queue_packet(r, strobe + start);
      width = random_range(1, 3);
      if (s < first + count - 1) begin
        if (gap < 3) fail($sformatf("step %0d: strobe gap %0d is too short to drive", s, gap));
        if (width > gap - 1) width = gap - 1;
      end
      plan_strobe(strobe, width);
      strobe += gap;
    end
    return first_record;
  endfunction

  function automatic logic [31:0] status_of_record(input int r);
    logic [7:0] flags;
    logic [31:0] status;
    flags = rec_flags[r];
    status = rec_extra_status[r];
    status[LATE_INPUT]     = flags[FLAG_LATE];
    status[STROBE_REFUSED] = flags[FLAG_REFUSED];
    status[PACKET_ERROR]   = flags[FLAG_PACKET_ERROR];
    status[BREAKDOWN]      = flags[FLAG_BREAKDOWN];
    status[OVERFLOW]       = flags[FLAG_OVERFLOW];
    return status;
  endfunction

  // every flag of a record is set by this edge
  function automatic longint settle_edge(input int r);
    longint at_edge;
    at_edge = rec_strobe_edge[r] + 2;
    if (rec_output[r]) begin
      if (!rec_done[r]) return NEVER;
      if (rec_last_edge[r] > at_edge) at_edge = rec_last_edge[r];
    end
    if (rec_has_packet[r]) begin
      if (!rec_packet_sent[r]) return NEVER;
      if (rec_packet_end[r] + 2 > at_edge) at_edge = rec_packet_end[r] + 2;
    end
    return at_edge;
  endfunction

  // last edge of a record's step in progress, and how uncertain it is
  function automatic void busy_window(input int r, output longint busy_until, output longint doubt_from,
                                      output longint doubt_until);
    longint walk_end;
    busy_until = rec_output[r] ? (rec_done[r] ? rec_last_edge[r] : NEVER)
                               : rec_strobe_edge[r];
    doubt_from = busy_until;
    doubt_until = busy_until;
    walk_end = -1;
    if (rec_has_packet[r] && !rec_flags[r][FLAG_PACKET_ERROR] && rec_tlast_edge[r] >= 0 &&
        rec_tlast_edge[r] - rec_strobe_edge[r] < rec_first_beat[r] - PREFETCH)
      walk_end = rec_tlast_edge[r] + T_PATCH;
    if (rec_has_packet[r] && rec_packet_sent[r] == 1'b0) walk_end = NEVER;
    if (walk_end >= 0 && walk_end + 16 > busy_until) begin
      doubt_from = (walk_end - 40 < busy_until) ? walk_end - 40 : busy_until;
      doubt_until = walk_end + 16;
      if (walk_end > busy_until) busy_until = walk_end;
    end
  endfunction

  int cleared_through = -1;

  // STATUS against every strobe so far; bits of unsettled steps are not judged
  task automatic check_status(input longint t0, input longint t1, input logic [31:0] status, input string what,
                              output logic [31:0] settled_sticky);
    logic [31:0] expected;
    logic [31:0] doubt;
    bit busy_must;
    bit busy_may;
    expected = '0;
    doubt = '0;
    busy_must = 1'b0;
    busy_may = 1'b0;
    for (int r = 0; r < record_count; r++) begin
      if (rec_cancelled[r]) continue;
      if (rec_strobe_edge[r] > t1) continue;
      if (r > cleared_through) begin
        if (settle_edge(r) < t0) expected |= status_of_record(r);
        else doubt |= status_of_record(r);
      end
      if (rec_started[r]) begin
        longint busy_until;
        longint doubt_from;
        longint doubt_until;
        busy_window(r, busy_until, doubt_from, doubt_until);
        if (rec_strobe_edge[r] + 2 <= t0 && t1 + 4 <= doubt_from) busy_must = 1'b1;
        else if (rec_strobe_edge[r] <= t1 + 2 && t0 <= doubt_until + 2) busy_may = 1'b1;
      end
    end
    settled_sticky = expected;
    if (status[MODEL_INVALID] !== 1'b0) fail($sformatf("%s: STATUS %h has MODEL_INVALID set", what, status));
    if (busy_must && status[BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %h, BUSY expected during a step", what, status));
    if (!busy_must && !busy_may && status[BUSY] !== 1'b0)
      fail($sformatf("%s: STATUS %h, BUSY expected low after the step", what, status));
    if (((status ^ expected) & STICKY_BITS & ~doubt) != 0 || $isunknown(status[7:0]))
      fail($sformatf("%s: STATUS sticky bits %h, expected %h (bits %h not judged)", what,
                     status & STICKY_BITS, expected, doubt));
  endtask

  // STEP_INFO, CYCLES and STATUS after a step's output
  task automatic check_after_step(input int r, input bit allow_clear = 1'b1);
    logic [31:0] step_info;
    logic [31:0] cycles;
    logic [31:0] status;
    logic [31:0] settled;
    longint t0;
    longint t1;
    bit ambiguous;
    int s;
    s = rec_case_step[r];
    t0 = core_edge;
    bus_read(STEP_INFO_ADDRESS, step_info);
    bus_read(CYCLES_ADDRESS, cycles);
    bus_read(STATUS_ADDRESS, status);
    t1 = core_edge;
    if (rec_started[r] && rec_output[r] && rec_done[r]) begin
      if (rec_iterations[r] >= 2 ||
          (rec_iterations[r] == 1 && !rec_flags[r][FLAG_CONVERGED] && !rec_flags[r][FLAG_BREAKDOWN]))
        any_complete_iteration = 1'b1;
    end
    ambiguous = 1'b0;
    for (int later = r + 1; later < record_count; later++)
      if (rec_started[later] && !rec_cancelled[later] && rec_strobe_edge[later] <= t1 + 2) ambiguous = 1'b1;
    if (ambiguous) begin
      note($sformatf("step %0d: STEP_INFO and CYCLES not judged, the next step started during the reads", s));
    end else begin
      if (step_info[3:0] !== 4'(rec_iterations[r]) || step_info[8] !== rec_flags[r][FLAG_CONVERGED] ||
          step_info[9] !== rec_flags[r][FLAG_SKIPPED] || step_info[31:16] !== 16'(rec_started_number[r]))
        fail($sformatf("step %0d: STEP_INFO %h: iterations %0d converged %b skipped %b steps %0d, expected %0d %b %b %0d",
                       s, step_info, step_info[3:0], step_info[8], step_info[9], step_info[31:16],
                       rec_iterations[r], rec_flags[r][FLAG_CONVERGED], rec_flags[r][FLAG_SKIPPED],
                       16'(rec_started_number[r])));
      if (rec_cycles_high[r] != 16'hFFFF && cycles[31:16] !== 16'(rec_cycles_high[r]))
        fail($sformatf("step %0d: CYCLES[31:16] %0d, expected flush end at edge %0d", s, cycles[31:16],
                       rec_cycles_high[r]));
      if (cycles[15:0] !== (any_complete_iteration ? 16'(T_ITER) : 16'd0))
        fail($sformatf("step %0d: CYCLES[15:0] %0d, expected %0d", s, cycles[15:0],
                       any_complete_iteration ? T_ITER : 0));
      if (any_complete_iteration && int'(cycles[15:0]) > figure_iteration_cycles)
        figure_iteration_cycles = int'(cycles[15:0]);
    end
    check_status(t0, t1, status, $sformatf("step %0d", s), settled);
    if (rec_expected_l[r] < 16'hFFFE) begin
      if (rec_tlast_edge[r] < 0)
        fail($sformatf("step %0d: tlast not accepted, expected at edge %0d", s, rec_expected_l[r]));
      else if (rec_tlast_edge[r] - rec_strobe_edge[r] != rec_expected_l[r])
        fail($sformatf("step %0d: tlast accepted at edge %0d, expected %0d", s,
                       rec_tlast_edge[r] - rec_strobe_edge[r], rec_expected_l[r]));
    end else if (rec_expected_l[r] == 16'hFFFF && rec_tlast_edge[r] >= 0 &&
                 rec_tlast_edge[r] - rec_strobe_edge[r] <= rec_first_beat[r] - PREFETCH) begin
      fail($sformatf("step %0d: tlast accepted at edge %0d, expected after D = %0d", s,
                     rec_tlast_edge[r] - rec_strobe_edge[r], rec_first_beat[r] - PREFETCH));
    end
    if (rec_output[r] && rec_done[r] && rec_first_seen[r] >= 0) begin
      progress($sformatf("step %0d: first beat at +%0d, last at +%0d, STEP_INFO %h, CYCLES %h, STATUS %h",
                         s, rec_first_seen[r] - rec_strobe_edge[r], rec_last_edge[r] - rec_strobe_edge[r],
                         step_info, cycles, status));
      if (int'(rec_first_seen[r] - rec_strobe_edge[r]) > figure_first_beat_cycles)
        figure_first_beat_cycles = int'(rec_first_seen[r] - rec_strobe_edge[r]);
      if (int'(rec_last_edge[r] - rec_strobe_edge[r]) > figure_step_cycles)
        figure_step_cycles = int'(rec_last_edge[r] - rec_strobe_edge[r]);
    end
    if (allow_clear) clear_sticky(settled);
  endtask

  // clear what settled steps set, only while no step can set a bit meanwhile
  task automatic clear_sticky(input logic [31:0] bits);
    bit quiet;
    int last_settled;
    longint next_strobe;
    quiet = 1'b1;
    last_settled = -1;
    for (int r = 0; r < record_count; r++) begin
      if (rec_cancelled[r]) continue;
      if (settle_edge(r) < core_edge) last_settled = r;
      else quiet = 1'b0;
    end
    next_strobe = strobe_plan_edge.size() != 0 ? strobe_plan_edge[0] : NEVER;
    if (!quiet || next_strobe < core_edge + 60 || bits == 0) return;
    bus_write(STATUS_ADDRESS, bits);
    cleared_through = last_settled;
  endtask

  task automatic write_first_beat(input int first_beat, input longint deadline, input string what);
    if (first_beat == current_first_beat) return;
    bus_write(FIRST_BEAT_ADDRESS, 32'(first_beat));
    current_first_beat = first_beat;
    if (core_edge + 2 >= deadline)
      fail($sformatf("bench: FIRST_BEAT for %s written at edge %0d, too close to its strobe at %0d", what,
                     core_edge, deadline));
  endtask

  // hresetn in the middle of a read while a step runs
  task automatic bus_reset_during_read();
    logic [31:0] data;
    int response;
    fork
      bus_access(1'b0, STATUS_ADDRESS, '0, 3'd2, data, response);
      begin
        repeat (3) @(posedge hclk);
        #2.0;
        hresetn = 1'b0;
      end
    join
    if (response != RESP_ABORTED) fail($sformatf("bench: read ended %s before hresetn", response_name(response)));
    // release at the minimum length, then access in the first cycle
    #(4.0 * bus_period_ns);
    hresetn = 1'b1;
    bus_access(1'b0, LANES_ADDRESS, '0, 3'd2, data, response);
    if (response != RESP_OKAY || data[2:0] !== 3'(lanes))
      fail($sformatf("read of LANES in the first cycle after hresetn: %s, %h", response_name(response), data));
    progress("hresetn during a read in a step: the bus works after it");
  endtask

  // runs the steps of a case, checking every output and register
  task automatic run_steps(input string case_name, input int first, input int count,
                           input int hresetn_step = -1, input bit stop_last = 1'b0, input int lead = 0,
                           input bit from_edge_0 = 1'b0);
    int first_record;
    int last_record;
    longint first_strobe;
    longint deadline;
    logic [31:0] status;
    logic [31:0] settled;
    longint t0;

    @(posedge hclk);
    first_strobe = core_edge + 120;
    write_first_beat(int'(steps_mem[1 + STEP_WORDS * first + 1][15:0]), first_strobe, "the first step");
    first_strobe = core_edge + 40 + lead;
    first_record = plan_steps(first, count, first_strobe);
    last_record = record_count - 1;
    progress($sformatf("%s: steps %0d to %0d, first strobe at edge %0d", case_name, first, first + count - 1,
                       first_strobe));
    // present the first packet ahead of its strobe
    if (lead > 0) rec_packet_start[first_record] = first_strobe - lead;
    // or every packet from its strobe's own edge
    if (from_edge_0)
      for (int r = first_record; r <= last_record; r++) rec_packet_start[r] = rec_strobe_edge[r];

    for (int r = first_record; r <= last_record; r++) begin
      if (rec_started[r]) begin
        started_since_reset++;
        rec_started_number[r] = started_since_reset;
      end
    end

    for (int r = first_record; r <= last_record; r++) begin
      wait_core_then_bus(rec_strobe_edge[r] + 3);
      if (r < last_record)
        write_first_beat(rec_first_beat[r + 1], rec_strobe_edge[r + 1], $sformatf("step %0d", rec_case_step[r + 1]));
      if (rec_started[r] && core_edge + 40 < rec_strobe_edge[r] + rec_first_beat[r] - PREFETCH) begin
        if (rec_case_step[r] == hresetn_step) begin
          bus_reset_during_read();
        end else begin
          t0 = core_edge;
          bus_read(STATUS_ADDRESS, status);
          check_status(t0, core_edge, status, $sformatf("step %0d in progress", rec_case_step[r]), settled);
          if (rec_first_beat[r] >= 1000) change_settings_in_step(r);
          if (!any_complete_iteration && rec_iterations[r] >= 1) cycles_in_first_iteration(r);
        end
      end
      if (stop_last && r == last_record && rec_started[r]) stop_during_step(r);
      if (rec_output[r]) begin
        wait (rec_done[r] || rec_cancelled[r]);
        @(posedge hclk);
        restore_settings(r);
        check_after_step(r);
      end
    end

    // every packet is taken or dropped
    deadline = core_edge + 20000;
    while (!packets_drained() && core_edge < deadline) @(posedge clk_core);
    if (!packets_drained())
      fail($sformatf("%s: packet of step %0d was never taken (%0d beats accepted)", case_name,
                     rec_case_step[source_active ? source_record : packet_queue[0]], source_beat));

    // a packet ahead of its strobe waits, and is taken from edge 2 through L = 66
    if (lead > 0) begin
      if (rec_first_accept[first_record] < 0 ||
          rec_first_accept[first_record] - rec_strobe_edge[first_record] != 2 ||
          rec_tlast_edge[first_record] - rec_strobe_edge[first_record] != 66)
        fail($sformatf("%s: packet presented %0d edges ahead of its strobe taken from edge %0d through %0d, expected 2 through 66",
                       case_name, lead, rec_first_accept[first_record] - rec_strobe_edge[first_record],
                       rec_tlast_edge[first_record] - rec_strobe_edge[first_record]));
      else
        progress($sformatf("%s: packet presented %0d edges ahead of its strobe taken from edge 2 through 66", case_name,
                           lead));
    end
    repeat (4) @(posedge hclk);
  endtask

  // Settings written during a step must wait for the next strobe. The step
  // runs with the values sampled at its strobe, so a lower iteration limit and
  // a threshold far away change nothing that the case expects.
  logic [31:0] saved_iter_limit;
  logic [31:0] saved_thresh_hi;
  bit          settings_changed = 1'b0;

  task automatic change_settings_in_step(input int r);
    bus_read(ITER_LIMIT_ADDRESS, saved_iter_limit);
    bus_read(THRESH_HI_ADDRESS, saved_thresh_hi);
    bus_write(ITER_LIMIT_ADDRESS, saved_iter_limit[3:0] > 4'd1 ? 32'd1 : 32'd15);
    bus_write(THRESH_HI_ADDRESS, saved_thresh_hi ^ 32'h0000_4000);
    settings_changed = 1'b1;
  endtask

  // CYCLES[15:0] holds its reset value 0 until an iteration completes
  task automatic cycles_in_first_iteration(input int r);
    logic [31:0] cycles;
    longint iteration_start;
    if (rec_expected_l[r] >= 16'hFFFE) return;
    iteration_start = rec_strobe_edge[r] + rec_expected_l[r] + T_PATCH + 544;
    if (core_edge + 20 > iteration_start) return;
    wait_core_then_bus(iteration_start + 20);
    bus_read(CYCLES_ADDRESS, cycles);
    if (core_edge >= iteration_start + T_ITER) fail("bench: CYCLES read after iteration 0");
    if (cycles[15:0] !== 16'd0)
      fail($sformatf("step %0d: CYCLES[15:0] %0d in iteration 0, expected 0 before any complete iteration",
                     rec_case_step[r], cycles[15:0]));
    else
      progress($sformatf("step %0d: CYCLES[15:0] 0 in iteration 0", rec_case_step[r]));
  endtask

  task automatic restore_settings(input int r);
    longint next_strobe;
    if (!settings_changed || rec_cancelled[r]) return;
    bus_write(ITER_LIMIT_ADDRESS, saved_iter_limit);
    bus_write(THRESH_HI_ADDRESS, saved_thresh_hi);
    settings_changed = 1'b0;
    next_strobe = NEVER;
    for (int later = r + 1; later < record_count; later++)
      if (rec_started[later] && !rec_cancelled[later] && rec_strobe_edge[later] < next_strobe)
        next_strobe = rec_strobe_edge[later];
    if (core_edge + 2 >= next_strobe)
      fail($sformatf("bench: settings of step %0d restored at edge %0d, too close to the strobe at %0d",
                     rec_case_step[r], core_edge, next_strobe));
  endtask

  // ENABLE off during the last step: memories refuse access until it ends
  logic [31:0] stop_probe;
  task automatic stop_during_step(input int r);
    bus_write(CTRL_ADDRESS, load_ctrl & ~CTRL_ENABLE);
    if (core_edge + 30 < rec_strobe_edge[r] + rec_first_beat[r]) begin
      bus_read(BANK_BASE, stop_probe, RESP_ERROR);
      bus_read(STORE_A_BASE, stop_probe, RESP_ERROR);
      bus_write(SWITCH_HI_ADDRESS, 32'hFFFF_FFFF, RESP_ERROR);
    end
  endtask

  function automatic int last_output_record();
    int last;
    last = -1;
    for (int r = 0; r < record_count; r++) if (rec_output[r] && rec_done[r] && !rec_cancelled[r]) last = r;
    return last;
  endfunction

  // after the last step: the stored solution equals the streamed one
  task automatic check_stored_solution(input int r);
    logic [31:0] status;
    int tries;
    if (r < 0) return;
    bus_write(CTRL_ADDRESS, load_ctrl & ~CTRL_ENABLE);
    tries = 0;
    do begin
      bus_read(STATUS_ADDRESS, status);
      tries++;
    end while (status[BUSY] === 1'b1 && tries < 200);
    if (status[BUSY] !== 1'b0) begin
      fail("BUSY never fell after the last step");
      return;
    end
    for (int w = 0; w < output_beats; w++) begin
      burst_add(1'b0, STORE_A_BASE + 16'(8 * w), '0);
      burst_add(1'b0, STORE_A_BASE + 16'(8 * w + 4), '0, 1'b1);
    end
    for (int l = 0; l < lanes; l++)
      for (int i = 0; i < 128; i++)
        burst_add(1'b0, GATHER_BASE + 16'(16'h400 * l + 4 * (128 + i)), '0, i != 0);
    bus_burst("read back of the solution");
    for (int w = 0; w < output_beats; w++) begin
      if (burst_read_data[2 * w] !== rec_expect[r][w][31:0] || burst_read_data[2 * w + 1] !== rec_expect[r][w][63:32])
        fail($sformatf("store A word %0d holds %h %h, the last output beat was %h", w, burst_read_data[2 * w + 1],
                       burst_read_data[2 * w], rec_expect[r][w]));
    end
    for (int l = 0; l < lanes; l++)
      for (int i = 0; i < 128; i++) begin
        logic [31:0] expected;
        expected = (i % 2 == 0) ? rec_expect[r][i / 2][31:0] : rec_expect[r][i / 2][63:32];
        if (burst_read_data[128 + 128 * l + i] !== expected)
          fail($sformatf("gather %0d word %0d holds %h, x%0d was streamed as %h", l, 128 + i,
                         burst_read_data[128 + 128 * l + i], i, expected));
      end
    progress("stored solution in store A and every gather copy equals the last output");
    check_stored_formats();
  endtask

  // Every word that the solves since the load have written has the stored
  // format: 24-bit values sign-extended to 32 bits, inverse diagonals with
  // bits 31 to 23 zero. Only regions that some solve surely wrote are read.
  task automatic check_stored_formats();
    bit solved;
    int most_iterations;
    int n;
    string halves [2] = '{"low", "high"};
    solved = 1'b0;
    most_iterations = 0;
    for (int r = loaded_from_record; r < record_count; r++)
      if (rec_started[r] && rec_done[r] && !rec_cancelled[r] && !rec_flags[r][FLAG_SKIPPED]) begin
        solved = 1'b1;
        if (rec_iterations[r] > most_iterations) most_iterations = rec_iterations[r];
      end
    if (!solved) return;

    // store A b, r and inverse diagonals, store B q and inverse diagonals, p slot 0 and 1
    for (int w = 64; w < 256; w++) begin
      burst_add(1'b0, STORE_A_BASE + 16'(8 * w), '0);
      burst_add(1'b0, STORE_A_BASE + 16'(8 * w + 4), '0, 1'b1);
    end
    for (int w = 0; w < (most_iterations >= 2 ? 256 : most_iterations >= 1 ? 192 : 128); w++) begin
      burst_add(1'b0, STORE_B_BASE + 16'(8 * w), '0);
      burst_add(1'b0, STORE_B_BASE + 16'(8 * w + 4), '0, 1'b1);
    end
    bus_burst("read back of the stored vectors");
    n = 0;
    for (int w = 64; w < 256; w++)
      for (int half = 0; half < 2; half++) begin
        check_format($sformatf("store A word %0d %s", w, halves[half]), burst_read_data[n], w >= 192);
        n++;
      end
    for (int w = 0; n < burst_read_data.size(); w++)
      for (int half = 0; half < 2; half++) begin
        check_format($sformatf("store B word %0d %s", w, halves[half]), burst_read_data[n],
                     w >= 64 && w < 128);
        n++;
      end
    progress($sformatf("format of %0d stored words checked (store B up to word %0d)", n,
                       (n - 384) / 2 - 1));
  endtask

  function automatic void check_format(input string what, input logic [31:0] data, input bit inverse_diagonal);
    if (inverse_diagonal && data[31:23] !== 9'd0)
      fail($sformatf("%s holds %h, an inverse diagonal with bits 31 to 23 not zero", what, data));
    else if (!inverse_diagonal && data[31:24] !== {8{data[23]}})
      fail($sformatf("%s holds %h, not a sign-extended 24-bit value", what, data));
  endfunction

  // ---------------------------------------------------------------------------
  // tests

  task automatic test_case(input string case_name);
    int count;
    int last_output;
    longint first_strobe;
    bit workload;
    workload = (case_name == "workload");
    power_on_reset();
    read_lanes();
    bus_check(STATUS_ADDRESS, 32'h1, 32'h1FF, "STATUS after reset");
    load_model(case_name);
    read_steps(case_name, count);
    first_strobe = core_edge;
    run_steps(case_name, 0, count, -1, !workload);
    last_output = -1;
    if (case_name == "strobes") steps_past_255(last_output_record());
    if (case_name == "strobes") next_packet_behind_missing_tlast(last_output_record());
    last_output = last_output_record();
    if (last_output < 0) fail("no step gave output");
    if (workload) begin
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE iteration_cycles %0d", figure_iteration_cycles);
      $display("FIGURE first_beat_cycles %0d", figure_first_beat_cycles);
      $display("FIGURE step_cycles %0d", figure_step_cycles);
      if (figure_iteration_cycles == 0) fail("workload: no step ran a complete iteration");
    end
    if (last_output >= 0) begin
      $display("FIGURE cycles %0d", rec_last_edge[last_output] - rec_strobe_edge[0]);
      if (!workload) check_stored_solution(last_output);
    end
    finish_run();
  endtask

  // every register at its reset value
  task automatic check_reset_values(input string what);
    bus_check(CTRL_ADDRESS, 32'h0, 32'h0001_0F01, {what, ": CTRL"});
    bus_check(FIRST_BEAT_ADDRESS, 32'(FIRST_BEAT_RESET), 32'h1FFF, {what, ": FIRST_BEAT"});
    bus_check(ITER_LIMIT_ADDRESS, 32'd8, 32'hF, {what, ": ITER_LIMIT"});
    bus_check(THRESH_LO_ADDRESS, 32'h0, 32'hFFFF_FFFF, {what, ": THRESH_LO"});
    bus_check(THRESH_HI_ADDRESS, 32'h0, 32'h0000_FFFF, {what, ": THRESH_HI"});
    bus_check(SWITCH_LO_ADDRESS, 32'h0, 32'hFFFF_FFFF, {what, ": SWITCH_LO"});
    bus_check(SWITCH_HI_ADDRESS, 32'h0, 32'hFFFF_FFFF, {what, ": SWITCH_HI"});
    bus_check(STATUS_ADDRESS, 32'h1, 32'h1FF, {what, ": STATUS"});
    bus_check(STEP_INFO_ADDRESS, 32'h0, 32'hFFFF_030F, {what, ": STEP_INFO"});
    bus_check(CYCLES_ADDRESS, 32'h0, 32'hFFFF_FFFF, {what, ": CYCLES"});
  endtask

  // a strobe that starts nothing, with a packet that must be dropped
  task automatic refused_strobe(input string what, input bit sets_refused);
    int r;
    longint deadline;
    logic [31:0] status;
    @(posedge hclk);
    r = new_record();
    rec_strobe_edge[r] = core_edge + 20;
    rec_beats[r] = 65;
    rec_tlast_beat[r] = 64;
    rec_flags[r][FLAG_REFUSED] = sets_refused;
    for (int b = 0; b < 72; b++) rec_packet[r][b] = {random_next(), random_next()};
    plan_strobe(rec_strobe_edge[r], random_range(1, 4));
    queue_packet(r, rec_strobe_edge[r] + 2);
    deadline = rec_strobe_edge[r] + 2000;
    wait (rec_packet_sent[r] || core_edge > deadline);
    if (!rec_packet_sent[r]) fail($sformatf("%s: the packet of a refused strobe was not dropped", what));
    @(posedge hclk);
    bus_read(STATUS_ADDRESS, status);
    if (status[DISCARD_PENDING] !== 1'b0 || status[STROBE_REFUSED] !== sets_refused || status[BUSY] !== 1'b0)
      fail($sformatf("%s: STATUS %h after the dropped packet", what, status));
    progress($sformatf("%s: strobe refused, packet dropped", what));
  endtask

  task automatic test_resets();
    int count;
    int r;
    longint strobe;
    longint deadline;
    logic [31:0] data;
    int response;
    real asserted;
    real ended;

    power_on_reset();
    read_lanes();
    load_model("reload");
    read_steps("reload", count);

    // core reset at its minimum length in mid-step, with a read pending
    r = plan_steps(0, 1, core_edge + 60);
    rec_output[r] = 1'b0;
    rec_first_beat[r] = current_first_beat;
    started_since_reset++;
    wait_core_then_bus(rec_strobe_edge[r] + (current_first_beat / 2 < 1200 ? current_first_beat / 2 : 1200));
    fork
      begin
        bus_access(1'b0, STATUS_ADDRESS, '0, 3'd2, data, response);
        ended = $realtime;
      end
      begin
        repeat (2) @(posedge hclk);
        #1.3;
        assert_core_reset();
        asserted = $realtime;
        #(4.0 * bus_period_ns);
        release_core_reset();
      end
    join
    if (response != RESP_ERROR &&
        !(response == RESP_OKAY && ended <= asserted + 3.0 * bus_period_ns + 0.1))
      fail($sformatf("read pending at the core reset ended %s", response_name(response)));
    progress($sformatf("core reset in mid-step: pending read ended %s", response_name(response)));
    if (response == RESP_ERROR) @(posedge hclk);
    recover_after_core_reset("core reset in mid-step", 1'b0);
    check_reset_values("after the core reset");

    // strobes refused while MODEL_INVALID
    bus_write(CTRL_ADDRESS, CTRL_ENABLE);
    refused_strobe("model invalid", 1'b0);
    bus_check(STEP_INFO_ADDRESS, 32'h0, 32'hFFFF_030F, "STEP_INFO after a refused strobe");

    // core reset while a packet is being dropped: the rest goes before the first strobe
    @(posedge hclk);
    r = new_record();
    strobe = core_edge + 20;
    rec_strobe_edge[r] = strobe;
    rec_beats[r] = 65;
    rec_tlast_beat[r] = 64;
    for (int b = 0; b < 72; b++) rec_packet[r][b] = {random_next(), random_next()};
    plan_strobe(strobe, 2);
    queue_packet(r, strobe + 2);
    wait_core_edge(strobe + 30);
    #0.7;
    assert_core_reset();
    #(4.0 * bus_period_ns + 0.37 * random_range(0, 60));
    release_core_reset();
    deadline = core_edge + 400;
    wait (rec_packet_sent[r] || core_edge > deadline);
    if (!rec_packet_sent[r])
      fail($sformatf("the rest of a packet cut by the core reset was not dropped (%0d of 65 beats taken)",
                     source_beat));
    @(posedge hclk);
    recover_after_core_reset("core reset in a dropped packet", 1'b0);
    bus_check(STATUS_ADDRESS, 32'h1, 32'h1FF, "STATUS after the rest of a cut packet");
    refused_strobe("stopped after the core reset", 1'b0);

    // reload, and hresetn alone in mid-step
    load_model("reload");
    run_steps("reload", 0, count, count > 1 ? 1 : 0);

    // both resets together at the minimum length
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    assert_core_reset();
    #(4.0 * bus_period_ns);
    hresetn = 1'b1;
    release_core_reset();
    recover_after_core_reset("both resets", 1'b1);
    check_reset_values("after both resets");

    // hresetn alone while idle, access in the first cycle after it
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    #(4.0 * bus_period_ns);
    hresetn = 1'b1;
    bus_access(1'b0, FIRST_BEAT_ADDRESS, '0, 3'd2, data, response);
    if (response != RESP_OKAY || data[12:0] !== 13'(FIRST_BEAT_RESET))
      fail($sformatf("first-cycle read after hresetn: %s, %h", response_name(response), data));

    // core reset alone at the minimum length, access in the first cycle after it
    @(posedge hclk);
    #0.5;
    assert_core_reset();
    #(4.0 * bus_period_ns);
    release_core_reset();
    recover_after_core_reset("core reset alone", 1'b1);

    // the block works after all of it
    load_model("reload");
    late_behind_reset_drop(count);
    run_steps("reload", 0, count, -1, 1'b1);
    check_stored_solution(last_output_record());

    // packets ahead of their strobes after the resets
    packet_ahead_after_resets();
    reload_with_packets_ahead();

    // a step's packet and a discard without tlast on beat 64
    steps_behind_unended_packet(1'b0);
    steps_behind_unended_packet(1'b1);
    finish_run();
  endtask

  // a core reset at every cycle of a transfer, then an hresetn at every cycle
  task automatic test_reset_sweep();
    logic [31:0] data;
    logic [31:0] earlier;
    int response;
    real asserted;
    real ended;
    int okay_count;
    int error_count_seen;

    power_on_reset();
    read_lanes();
    okay_count = 0;
    error_count_seen = 0;

    for (int position = 0; position < 48; position++) begin
      bit write;
      int delay;
      real length;
      logic [31:0] marker;
      write = (position % 2 == 0);
      delay = position / 2;
      length = (position % 4 < 2) ? 4.0 * bus_period_ns : 4.0 * bus_period_ns + 0.41 * random_range(0, 150);
      marker = 32'hA500_0000 | 32'(position);
      if (!write) bus_write(FIRST_BEAT_ADDRESS, 32'd1234);
      @(posedge hclk);
      fork
        begin
          bus_access(write, write ? THRESH_LO_ADDRESS : FIRST_BEAT_ADDRESS, marker, 3'd2, data, response);
          ended = $realtime;
        end
        begin
          repeat (delay) @(posedge clk_core);
          #0.9;
          assert_core_reset();
          asserted = $realtime;
          #(length);
          release_core_reset();
        end
      join
      if (response == RESP_OKAY) okay_count++;
      else if (response == RESP_ERROR) error_count_seen++;
      if (response == RESP_OKAY && ended > asserted + 3.0 * bus_period_ns + 0.1)
        fail($sformatf("sweep %0d: %s pending at the core reset ended OKAY %0.1f ns after it", position,
                       write ? "write" : "read", ended - asserted));
      if (response == RESP_OKAY && !write && data[12:0] !== 13'd1234)
        fail($sformatf("sweep %0d: read met the core reset and returned %h", position, data));
      if (response != RESP_OKAY && response != RESP_ERROR)
        fail($sformatf("sweep %0d: access ended %s", position, response_name(response)));
      if ($realtime < core_release_time) wait ($realtime >= core_release_time);
      @(posedge hclk);
      recover_after_core_reset($sformatf("sweep %0d", position), 1'b0);
      // a stale request must not be acted on after the reset
      bus_check(THRESH_LO_ADDRESS, 32'h0, 32'hFFFF_FFFF, $sformatf("sweep %0d: THRESH_LO after the core reset", position));
      bus_check(FIRST_BEAT_ADDRESS, 32'(FIRST_BEAT_RESET), 32'h1FFF, $sformatf("sweep %0d: FIRST_BEAT after the core reset", position));
      repeat (20) @(posedge hclk);
      bus_check(THRESH_LO_ADDRESS, 32'h0, 32'hFFFF_FFFF, $sformatf("sweep %0d: THRESH_LO later", position));
      bus_write(THRESH_LO_ADDRESS, 32'h5A00_0000 | 32'(position));
      bus_check(THRESH_LO_ADDRESS, 32'h5A00_0000 | 32'(position), 32'hFFFF_FFFF, $sformatf("sweep %0d: THRESH_LO written", position));
      bus_write(THRESH_LO_ADDRESS, 32'h0);
    end
    progress($sformatf("core reset sweep: %0d positions, %0d OKAY, %0d ERROR", 48, okay_count, error_count_seen));

    // hresetn: the write is done once or not at all, the next access completes normally
    bus_write(THRESH_LO_ADDRESS, 32'h0000_1111);
    earlier = 32'h0000_1111;
    for (int position = 0; position < 28; position++) begin
      logic [31:0] marker;
      logic [31:0] follow;
      int delay;
      marker = 32'hC300_0000 | 32'(position);
      follow = 32'h3C00_0000 | 32'(position);
      delay = position / 2;
      @(posedge hclk);
      fork
        bus_access(1'b1, THRESH_LO_ADDRESS, marker, 3'd2, data, response);
        begin
          repeat (delay) @(posedge hclk);
          if (position % 2 == 1) #(bus_period_ns / 2.0);
          #0.6;
          hresetn = 1'b0;
        end
      join
      // release after exactly four cycles or more, then access in the first cycle
      #(4.0 * bus_period_ns + (position % 3 == 2 ? bus_period_ns * random_range(1, 4) : 0.0));
      hresetn = 1'b1;
      if (position % 2 == 0) begin
        bus_access(1'b0, THRESH_LO_ADDRESS, '0, 3'd2, data, response);
        if (response != RESP_OKAY)
          fail($sformatf("hresetn sweep %0d: first-cycle read ended %s", position, response_name(response)));
        else if (data !== earlier && data !== marker)
          fail($sformatf("hresetn sweep %0d: THRESH_LO %h, expected %h or %h", position, data, earlier, marker));
        bus_write(THRESH_LO_ADDRESS, follow);
      end else begin
        bus_access(1'b1, THRESH_LO_ADDRESS, follow, 3'd2, data, response);
        if (response != RESP_OKAY)
          fail($sformatf("hresetn sweep %0d: first-cycle write ended %s", position, response_name(response)));
      end
      bus_check(THRESH_LO_ADDRESS, follow, 32'hFFFF_FFFF, $sformatf("hresetn sweep %0d: THRESH_LO", position));
      repeat (30) @(posedge hclk);
      bus_check(THRESH_LO_ADDRESS, follow, 32'hFFFF_FFFF, $sformatf("hresetn sweep %0d: THRESH_LO later", position));
      earlier = follow;
    end
    progress("hresetn sweep: 28 positions");
    bus_reset_memory_sweep();
    finish_run();
  endtask

  // word w of lane l's bank or gather copy, for the sweep below
  function automatic logic [15:0] lane_word(input bit gather, input int l, input int w);
    return (gather ? GATHER_BASE : BANK_BASE) + 16'(16'h400 * l + 4 * w);
  endfunction

  // hresetn at every eighth of a cycle of a memory access, then a read of
  // another memory in the first cycle after the reset
  task automatic bus_reset_memory_sweep();
    localparam int POSITIONS = 56;
    logic [31:0] data;
    logic [31:0] marker;
    logic [31:0] gather_value [POSITIONS];
    int response;

    // fill the words that the sweep uses
    for (int w = 0; w < POSITIONS; w++) begin
      gather_value[w] = pattern(12 + w % lanes, w);
      burst_add(1'b1, lane_word(1'b1, w % lanes, w), gather_value[w]);
      burst_add(1'b1, lane_word(1'b0, (w + 1) % lanes, w), pattern(16 + (w + 1) % lanes, w));
    end
    bus_burst("memories for the hresetn sweep");

    for (int position = 0; position < POSITIONS; position++) begin
      bit write;
      int delay;
      write = (position % 16 >= 8);
      delay = position / 8;
      marker = 32'hE100_0000 | 32'(position);
      @(posedge hclk);
      fork
        bus_access(write, lane_word(1'b1, position % lanes, position), marker, 3'd2, data, response);
        begin
          repeat (delay) @(posedge hclk);
          #(0.3 + bus_period_ns * (position % 8) / 8.0);
          hresetn = 1'b0;
        end
      join
      #(4.0 * bus_period_ns);
      hresetn = 1'b1;

      // the access in the first cycle returns its own word
      bus_access(1'b0, lane_word(1'b0, (position + 1) % lanes, position), '0, 3'd2, data, response);
      if (response != RESP_OKAY)
        fail($sformatf("hresetn memory sweep %0d: first-cycle read of bank %0d ended %s", position,
                       (position + 1) % lanes, response_name(response)));
      else
        check_word($sformatf("hresetn memory sweep %0d: first-cycle read of bank %0d word %0d", position,
                             (position + 1) % lanes, position), data, pattern(16 + (position + 1) % lanes, position));

      // the access that met the reset was done once or not at all
      bus_read(lane_word(1'b1, position % lanes, position), data);
      if (data !== gather_value[position] && !(write && data === marker))
        fail($sformatf("hresetn memory sweep %0d: gather %0d word %0d reads %h after hresetn met the access (write %0d)",
                       position, position % lanes, position, data, write));
      if (write) gather_value[position] = data;
    end
    progress($sformatf("hresetn memory sweep: %0d positions", POSITIONS));
  endtask

  // memory contents for the register test
  function automatic logic [31:0] pattern(input int memory, input int word);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (memory * 256 + word + 1);
    return value ^ (value >> 15);
  endfunction

  function automatic logic [31:0] solution_word(input int node);
    logic [23:0] value;
    value = 24'(pattern(20, node));
    return {{8{value[23]}}, value};
  endfunction

  // a short step on a model with no row ends: model error, stored solution streamed
  task automatic model_error_step(input int first_beat, input bit refuse_inside, input bit stop_inside,
                                  input int step_number);
    int r;
    int extra;
    longint strobe;
    logic [31:0] status;
    @(posedge hclk);
    strobe = core_edge + 60;
    r = new_record();
    rec_case_step[r] = step_number;
    rec_strobe_edge[r] = strobe;
    rec_first_beat[r] = first_beat;
    rec_started[r] = 1'b1;
    rec_output[r] = 1'b1;
    rec_flags[r] = 8'h82;
    rec_beats[r] = 65;
    rec_tlast_beat[r] = 64;
    rec_packet[r][0] = 64'h0;
    for (int b = 1; b < 65; b++) rec_packet[r][b] = {random_next(), random_next()};
    for (int k = 0; k < output_beats; k++) rec_expect[r][k] = {solution_word(2 * k + 1), solution_word(2 * k)};
    started_since_reset++;
    rec_started_number[r] = started_since_reset;
    plan_strobe(strobe, 3);
    // the packet is offered early and must wait for its strobe
    queue_packet(r, strobe - 25);
    rec_extra_status[r][MODEL_ERROR] = 1'b1;
    if (refuse_inside) begin
      extra = new_record();
      rec_case_step[extra] = step_number + 1;
      rec_strobe_edge[extra] = strobe + 500;
      rec_flags[extra][FLAG_REFUSED] = 1'b1;
      rec_beats[extra] = 65;
      rec_tlast_beat[extra] = 64;
      for (int b = 0; b < 72; b++) rec_packet[extra][b] = {random_next(), random_next()};
      plan_strobe(strobe + 500, 2);
      queue_packet(extra, strobe + 510);
    end
    if (stop_inside) begin
      wait_core_then_bus(strobe + 700);
      bus_write(CTRL_ADDRESS, 32'h0);
      bus_read(BANK_BASE + 16'h4, status, RESP_ERROR);
      bus_read(GATHER_BASE + 16'h204, status, RESP_ERROR);
      bus_read(STORE_B_BASE + 16'h8, status, RESP_ERROR);
      bus_write(SWITCH_LO_ADDRESS, 32'hFFFF_FFFF, RESP_ERROR);
      bus_write(GATHER_BASE, 32'h1234_5678, RESP_ERROR);
    end
    wait (rec_done[r]);
    @(posedge hclk);
    if (rec_first_accept[r] - strobe != 2 || rec_tlast_edge[r] - strobe != 66)
      fail($sformatf("packet waiting before its strobe: beat 0 taken at edge %0d, tlast at %0d, expected 2 and 66",
                     rec_first_accept[r] - strobe, rec_tlast_edge[r] - strobe));
    check_after_step(r, 1'b0);
  endtask

  // Steps at F = 64 with a one-beat packet (tlast on beat 0) until more than
  // 255 steps have started since the reset: each sets PACKET_ERROR, streams
  // the stored solution and counts in STEP_INFO[31:16].
  localparam int SHORT_STEP_GAP = 140;

  task automatic steps_past_255(input int last_output);
    int first;
    int r;
    int count;
    longint strobe;
    if (last_output < 0) return;
    count = 256 - started_since_reset % 256 + 4;
    bus_write(CTRL_ADDRESS, load_ctrl);
    @(posedge hclk);
    strobe = core_edge + 60;
    write_first_beat(64, strobe, "the short steps");
    first = record_count;
    for (int i = 0; i < count; i++) begin
      r = new_record();
      rec_case_step[r] = 1000 + i;
      rec_strobe_edge[r] = strobe;
      rec_first_beat[r] = 64;
      rec_started[r] = 1'b1;
      rec_output[r] = 1'b1;
      rec_flags[r] = 8'h8A;
      rec_cycles_high[r] = 0;
      rec_expected_l[r] = 2;
      rec_beats[r] = 1;
      rec_tlast_beat[r] = 0;
      rec_packet[r][0] = {random_next(), random_next()};
      for (int k = 0; k < output_beats; k++) rec_expect[r][k] = rec_expect[last_output][k];
      started_since_reset++;
      rec_started_number[r] = started_since_reset;
      plan_strobe(strobe, 2);
      queue_packet(r, strobe + 2);
      strobe += SHORT_STEP_GAP;
    end
    progress($sformatf("%0d steps at F = 64, steps %0d to %0d since the reset", count, rec_started_number[first],
                       started_since_reset));
    wait (rec_done[r] || rec_cancelled[r]);
    @(posedge hclk);
    check_after_step(r);
    bus_check(STEP_INFO_ADDRESS, {16'(started_since_reset), 16'h0200}, 32'hFFFF_030F, "STEP_INFO past 255 steps");
  endtask

  task automatic late_behind_discard(input int first_beat);
    int refused;
    int r;
    longint strobe;
    longint deadline;
    @(posedge hclk);
    strobe = core_edge + 300;
    refused = new_record();
    rec_case_step[refused] = 2;
    rec_strobe_edge[refused] = strobe - 200;
    rec_beats[refused] = 65;
    rec_tlast_beat[refused] = 64;
    for (int b = 0; b < 72; b++) rec_packet[refused][b] = {random_next(), random_next()};
    plan_strobe(strobe - 200, 2);
    queue_packet(refused, strobe + first_beat - PREFETCH - 20);
    r = new_record();
    rec_case_step[r] = 3;
    rec_strobe_edge[r] = strobe;
    rec_first_beat[r] = first_beat;
    rec_started[r] = 1'b1;
    rec_output[r] = 1'b1;
    rec_flags[r] = 8'h86;
    rec_expected_l[r] = 16'hFFFF;
    rec_beats[r] = 65;
    rec_tlast_beat[r] = 64;
    rec_packet[r][0] = 64'h0;
    for (int b = 1; b < 65; b++) rec_packet[r][b] = {random_next(), random_next()};
    for (int k = 0; k < output_beats; k++) rec_expect[r][k] = {solution_word(2 * k + 1), solution_word(2 * k)};
    started_since_reset++;
    rec_started_number[r] = started_since_reset;
    plan_strobe(strobe, 2);
    queue_packet(r, strobe + first_beat - PREFETCH + 40);
    // the first strobe meets the solver stopped, the second finds it enabled
    wait_core_then_bus(strobe - 190);
    bus_write(CTRL_ADDRESS, CTRL_ENABLE);
    wait (rec_done[r]);
    @(posedge hclk);
    check_after_step(r, 1'b0);
    deadline = core_edge + 2000;
    while (!packets_drained() && core_edge < deadline) @(posedge clk_core);
    if (!packets_drained())
      fail($sformatf("late step behind a discarded packet: %s packet was never taken",
                     rec_packet_sent[refused] ? "its own" : "the discarded"));
    @(posedge hclk);
    progress("late step behind a discarded packet checked");
  endtask

  // The first strobe after a core reset meets a packet that is still being
  // dropped, and that drop spans D: the step is late, and its own packet,
  // which has not begun, is counted as a discard and dropped after it.
  task automatic late_behind_reset_drop(input int step_number);
    int dropped;
    int r;
    longint strobe;
    longint deadline;
    logic [15:0] address;

    // the packet that the reset cuts: its first beat waits at the reset and
    // crosses once the core has left it, the other 71 come later
    dropped = new_record();
    rec_case_step[dropped] = step_number;
    rec_beats[dropped] = 72;
    rec_tlast_beat[dropped] = 71;
    rec_pause_beat[dropped] = 1;
    rec_resume_edge[dropped] = NEVER;
    for (int b = 0; b < 72; b++) rec_packet[dropped][b] = {random_next(), random_next()};
    @(posedge hclk);
    queue_packet(dropped, core_edge + 2);
    wait_core_edge(core_edge + 10);
    if (s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0)
      fail($sformatf("bench: the packet to be cut does not wait (tvalid %b, tready %b)", s_axis_tvalid, s_axis_tready));
    #0.7;
    assert_core_reset();
    #(4.0 * bus_period_ns);
    release_core_reset();
    recover_after_core_reset("core reset with a packet waiting for its strobe", 1'b0);
    if (source_beat != 1)
      fail($sformatf("the first beat of the packet at the core reset was not taken after it (%0d beats taken)",
                     source_beat));
    load_model("reload");
    bus_write(FIRST_BEAT_ADDRESS, 32'd64);
    current_first_beat = 64;
    @(posedge hclk);
    strobe = core_edge + 100;

    // the drop takes the other 71 beats from six edges before the strobe, past D = 56
    rec_strobe_edge[dropped] = strobe;
    rec_resume_edge[dropped] = strobe - 6;

    r = new_record();
    rec_case_step[r] = step_number;
    rec_strobe_edge[r] = strobe;
    rec_first_beat[r] = 64;
    rec_started[r] = 1'b1;
    rec_output[r] = 1'b1;
    rec_flags[r] = 8'h86;
    rec_expected_l[r] = 16'hFFFF;
    rec_beats[r] = 65;
    rec_tlast_beat[r] = 64;
    rec_packet[r][0] = 64'h0;
    for (int b = 1; b < 65; b++) rec_packet[r][b] = {random_next(), random_next()};
    started_since_reset++;
    rec_started_number[r] = started_since_reset;

    // the skipped step streams the solution that the load wrote into store A
    for (int k = 0; k < output_beats; k++) rec_expect[r][k] = 'x;
    for (int i = 0; i < LOAD_WORDS && load_mem[i] != 48'hFFFF_FFFF_FFFF; i++) begin
      address = load_mem[i][47:32];
      if (address >= STORE_A_BASE && address < STORE_A_BASE + 16'h200) begin
        if (address[2]) rec_expect[r][(address - STORE_A_BASE) >> 3][63:32] = load_mem[i][31:0];
        else rec_expect[r][(address - STORE_A_BASE) >> 3][31:0] = load_mem[i][31:0];
      end
    end
    plan_strobe(strobe, 2);
    queue_packet(r, strobe + 10);

    wait (rec_done[r]);
    @(posedge hclk);
    check_after_step(r, 1'b0);
    deadline = core_edge + 2000;
    while (!packets_drained() && core_edge < deadline) @(posedge clk_core);
    if (!packets_drained() && rec_packet_sent[dropped])
      fail("late step behind the drop after a core reset: its own packet was never taken");
    else if (!packets_drained())
      fail("late step behind the drop after a core reset: the dropped packet was never taken");
    @(posedge hclk);
    bus_check(STATUS_ADDRESS, 32'h004, 32'h1FF, "STATUS after a late step behind the drop after a core reset");
    bus_write(STATUS_ADDRESS, STICKY_BITS);
    cleared_through = record_count - 1;
    progress("late step behind the drop after a core reset checked");
  endtask

  // Both resets at their minimum length, the model loaded, and the first
  // step's packet presented 299 edges before its strobe: the packet waits, is
  // taken from edge 2 and is solved in its own step.
  task automatic packet_ahead_after_resets();
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    assert_core_reset();
    #(4.0 * bus_period_ns);
    hresetn = 1'b1;
    release_core_reset();
    recover_after_core_reset("both resets before a packet ahead of its strobe", 1'b0);
    load_model("reload");
    run_steps("reload", 0, 1, -1, 1'b0, 299);
  endtask

  // A core reset while a packet waits for its strobe. The strobes go on every
  // 1,500 edges with their packets 299 edges ahead while the model is loaded
  // again, and start nothing: each must drop its own packet, so that the
  // first step after the load solves its own.
  task automatic reload_with_packets_ahead();
    int waiting;
    int r;
    longint strobe;
    longint last_strobe;
    @(posedge hclk);
    strobe = core_edge + 400;
    waiting = new_record();
    rec_strobe_edge[waiting] = strobe;
    rec_beats[waiting] = 65;
    rec_tlast_beat[waiting] = 64;
    for (int b = 0; b < 72; b++) rec_packet[waiting][b] = {random_next(), random_next()};
    queue_packet(waiting, strobe - 299);
    wait_core_edge(strobe - 150);
    if (s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0 || source_record != waiting)
      fail($sformatf("bench: the packet ahead of its strobe does not wait (tvalid %b, tready %b)", s_axis_tvalid,
                     s_axis_tready));
    #0.7;
    assert_core_reset();
    #(4.0 * bus_period_ns);
    release_core_reset();

    // the reset took the strobe plan: the strobes come as the upstream sends them
    last_strobe = core_edge + 20000;
    plan_strobe(strobe, 2);
    strobe += 1500;
    while (strobe < last_strobe) begin
      r = new_record();
      rec_strobe_edge[r] = strobe;
      rec_beats[r] = 65;
      rec_tlast_beat[r] = 64;
      for (int b = 0; b < 72; b++) rec_packet[r][b] = {random_next(), random_next()};
      plan_strobe(strobe, 2);
      queue_packet(r, strobe - 299);
      strobe += 1500;
    end
    recover_after_core_reset("core reset with a packet ahead of its strobe", 1'b0);
    load_model("reload");
    if (core_edge < last_strobe + 100) fail("bench: the load ended before the last strobe that finds the model invalid");
    run_steps("reload", 0, 1, -1, 1'b0, 299);
    progress("strobes while the model was loaded again took their own packets");
  endtask

  // A packet without tlast on beat 64, then three steps of the reload case
  // strobed after it, each with its packet presented from the strobe's own
  // edge. As a step's packet, it has two further beats, a gap of seven edges
  // and three more through a tlast on beat 69, all before the next strobe.
  // As a discard (CTRL.ENABLE 0 at its strobe), it has no further beats. In
  // both, each of the three steps must solve its own packet.
  task automatic steps_behind_unended_packet(input bit discarded);
    int unended;
    longint strobe;
    logic [15:0] address;
    string what;
    what = discarded ? "a discard without tlast" : "a step packet without tlast and further beats after a gap";
    @(posedge hclk);
    #0.5;
    assert_core_reset();
    #(4.0 * bus_period_ns);
    release_core_reset();
    recover_after_core_reset(what, 1'b0);
    load_model("reload");

    @(posedge hclk);
    strobe = core_edge + 120;
    write_first_beat(2000, strobe, what);
    unended = new_record();
    rec_case_step[unended] = discarded ? 3100 : 3000;
    rec_strobe_edge[unended] = strobe;
    rec_first_beat[unended] = 2000;
    if (discarded) begin
      rec_beats[unended] = 65;
    end else begin
      rec_started[unended] = 1'b1;
      rec_output[unended] = 1'b1;
      rec_flags[unended] = 8'h8A;
      rec_cycles_high[unended] = 0;
      rec_expected_l[unended] = 16'hFFFE;
      rec_beats[unended] = 70;
      rec_tlast_beat[unended] = 69;
      rec_pause_beat[unended] = 67;
      rec_resume_edge[unended] = strobe + 76;
      started_since_reset++;
      rec_started_number[unended] = started_since_reset;

      // the skipped step streams the solution that the load wrote into store A
      for (int k = 0; k < output_beats; k++) rec_expect[unended][k] = 'x;
      for (int i = 0; i < LOAD_WORDS && load_mem[i] != 48'hFFFF_FFFF_FFFF; i++) begin
        address = load_mem[i][47:32];
        if (address >= STORE_A_BASE && address < STORE_A_BASE + 16'h200) begin
          if (address[2]) rec_expect[unended][(address - STORE_A_BASE) >> 3][63:32] = load_mem[i][31:0];
          else rec_expect[unended][(address - STORE_A_BASE) >> 3][31:0] = load_mem[i][31:0];
        end
      end
    end
    for (int b = 0; b < 72; b++) rec_packet[unended][b] = {random_next(), random_next()};
    if (discarded) bus_write(CTRL_ADDRESS, load_ctrl & ~CTRL_ENABLE);
    plan_strobe(strobe, 2);
    queue_packet(unended, strobe + 2);

    // the strobe starts nothing when the solver is stopped
    if (discarded) begin
      wait_core_then_bus(strobe + 10);
      bus_write(CTRL_ADDRESS, load_ctrl);
      wait_core_edge(strobe + 100);
      if (!rec_packet_sent[unended]) fail($sformatf("%s: the discarded packet was not taken", what));
    end else begin
      wait (rec_done[unended]);
      @(posedge hclk);
      check_after_step(unended);
      if (!rec_packet_sent[unended] || rec_packet_end[unended] - strobe != 78)
        fail($sformatf("%s: its last further beat was not taken at edge 78", what));
    end
    run_steps("reload", 0, 3, -1, 1'b0, 0, 1'b1);
    progress($sformatf("the steps behind %s solved their own packets", what));
  endtask

  // A packet without tlast on beat 64, and the next strobe's packet right
  // behind it without a gap: that packet is dropped with it, so the next
  // step streams the stored solution and counts no discard, and the strobe
  // after it takes its own packet.
  task automatic next_packet_behind_missing_tlast(input int last_output);
    int unended;
    int joined;
    int own;
    longint strobe;
    longint deadline;
    logic [31:0] switch_low;
    logic [31:0] switch_high;
    if (last_output < 0) return;
    bus_read(SWITCH_LO_ADDRESS, switch_low);
    bus_read(SWITCH_HI_ADDRESS, switch_high);
    bus_write(CTRL_ADDRESS, load_ctrl);
    @(posedge hclk);
    strobe = core_edge + 60;
    write_first_beat(400, strobe, "the packet without tlast");

    unended = new_record();
    rec_case_step[unended] = 2000;
    rec_strobe_edge[unended] = strobe;
    rec_first_beat[unended] = 400;
    rec_flags[unended] = 8'h8A;
    rec_cycles_high[unended] = 0;
    rec_expected_l[unended] = 16'hFFFF;
    rec_beats[unended] = 65;
    for (int b = 0; b < 65; b++) rec_packet[unended][b] = {random_next(), random_next()};

    joined = new_record();
    rec_case_step[joined] = 2001;
    rec_strobe_edge[joined] = strobe + 600;
    rec_first_beat[joined] = 400;
    rec_flags[joined] = 8'h86;
    rec_cycles_high[joined] = 0;
    rec_beats[joined] = 65;
    rec_tlast_beat[joined] = 64;
    for (int b = 0; b < 65; b++) rec_packet[joined][b] = {random_next(), random_next()};

    own = new_record();
    rec_case_step[own] = 2002;
    rec_strobe_edge[own] = strobe + 1200;
    rec_first_beat[own] = 200;
    rec_flags[own] = 8'h86;
    rec_cycles_high[own] = 0;
    rec_expected_l[own] = 66;
    rec_beats[own] = 65;
    rec_tlast_beat[own] = 64;
    rec_packet[own][0] = {switch_high, switch_low};
    for (int b = 1; b < 65; b++) rec_packet[own][b] = {random_next(), random_next()};

    for (int r = unended; r <= own; r++) begin
      rec_started[r] = 1'b1;
      rec_output[r] = 1'b1;
      for (int k = 0; k < output_beats; k++) rec_expect[r][k] = rec_expect[last_output][k];
      started_since_reset++;
      rec_started_number[r] = started_since_reset;
      plan_strobe(rec_strobe_edge[r], 2);
    end
    queue_packet(unended, strobe + 2);
    queue_packet(joined, strobe + 2);
    queue_packet(own, strobe + 1200);

    wait (rec_done[unended]);
    @(posedge hclk);
    check_after_step(unended);
    wait_core_then_bus(rec_strobe_edge[joined] + 3);
    write_first_beat(200, rec_strobe_edge[own], "the step after the joined packet");
    wait (rec_done[joined]);
    @(posedge hclk);
    check_after_step(joined);
    if (!rec_packet_sent[joined] || rec_packet_end[joined] >= rec_strobe_edge[joined])
      fail("the packet behind the one without tlast was not dropped with it before its strobe");
    wait (rec_done[own]);
    @(posedge hclk);
    check_after_step(own);
    deadline = core_edge + 2000;
    while (!packets_drained() && core_edge < deadline) @(posedge clk_core);
    if (!packets_drained()) fail("the packet of the step after the joined packet was never taken");
    bus_check(STATUS_ADDRESS, 32'h0, 32'h101, "STATUS after the packets behind a missing tlast");
    progress("a packet joined to one without tlast cost its own step only");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    int response;
    int words [$];

    power_on_reset();
    read_lanes();
    check_reset_values("after power-on");

    // strobe while stopped and invalid: nothing starts, its packet is dropped
    refused_strobe("stopped with the model invalid", 1'b0);
    bus_check(STEP_INFO_ADDRESS, 32'h0, 32'hFFFF_030F, "STEP_INFO after a refused strobe");

    // fields
    bus_write(FIRST_BEAT_ADDRESS, 32'h0000_1FFF);
    bus_check(FIRST_BEAT_ADDRESS, 32'h1FFF, 32'h1FFF, "FIRST_BEAT all ones");
    bus_write(FIRST_BEAT_ADDRESS, 32'd63);
    bus_check(FIRST_BEAT_ADDRESS, 32'd64, 32'h1FFF, "FIRST_BEAT written 63");
    bus_write(FIRST_BEAT_ADDRESS, 32'd0);
    bus_check(FIRST_BEAT_ADDRESS, 32'd64, 32'h1FFF, "FIRST_BEAT written 0");
    bus_write(FIRST_BEAT_ADDRESS, 32'd64);
    bus_check(FIRST_BEAT_ADDRESS, 32'd64, 32'h1FFF, "FIRST_BEAT written 64");
    bus_write(FIRST_BEAT_ADDRESS, 32'hFFFF_F0C8);
    bus_check(FIRST_BEAT_ADDRESS, 32'h10C8, 32'h1FFF, "FIRST_BEAT written FFFFF0C8");
    bus_write(FIRST_BEAT_ADDRESS, 32'd1234);
    bus_check(FIRST_BEAT_ADDRESS, 32'd1234, 32'h1FFF, "FIRST_BEAT written 1234");
    bus_write(ITER_LIMIT_ADDRESS, 32'hFFFF_FFF3);
    bus_check(ITER_LIMIT_ADDRESS, 32'd3, 32'hF, "ITER_LIMIT");
    bus_write(ITER_LIMIT_ADDRESS, 32'hF);
    bus_check(ITER_LIMIT_ADDRESS, 32'hF, 32'hF, "ITER_LIMIT");
    bus_write(THRESH_LO_ADDRESS, 32'hA5A5_5A5A);
    bus_check(THRESH_LO_ADDRESS, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "THRESH_LO");
    bus_write(THRESH_LO_ADDRESS, 32'h5A5A_A5A5);
    bus_check(THRESH_LO_ADDRESS, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "THRESH_LO");
    bus_write(THRESH_HI_ADDRESS, 32'hFFFF_1234);
    bus_check(THRESH_HI_ADDRESS, 32'h1234, 32'hFFFF, "THRESH_HI");
    bus_write(THRESH_HI_ADDRESS, 32'h0000_EDCB);
    bus_check(THRESH_HI_ADDRESS, 32'hEDCB, 32'hFFFF, "THRESH_HI");
    bus_write(SWITCH_LO_ADDRESS, 32'h8421_F00D);
    bus_write(SWITCH_HI_ADDRESS, 32'h7BDE_0FF2);
    bus_check(SWITCH_LO_ADDRESS, 32'h8421_F00D, 32'hFFFF_FFFF, "SWITCH_LO");
    bus_check(SWITCH_HI_ADDRESS, 32'h7BDE_0FF2, 32'hFFFF_FFFF, "SWITCH_HI");
    bus_write(CTRL_ADDRESS, 32'hFFFE_FFFE);
    bus_check(CTRL_ADDRESS, 32'h0000_0F00, 32'h0001_0F01, "CTRL QSHIFT all ones");
    bus_check(STATUS_ADDRESS, 32'h1, 32'h1FF, "STATUS after a CTRL write without LOAD_DONE");
    bus_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    bus_check(STATUS_ADDRESS, 32'h1, 32'h1FF, "STATUS after writing ones");
    bus_write(CTRL_ADDRESS, 32'h0000_0500);
    bus_check(CTRL_ADDRESS, 32'h0000_0500, 32'h0001_0F01, "CTRL QSHIFT 5");

    // read-only registers keep their values
    bus_access(1'b1, STEP_INFO_ADDRESS, 32'hFFFF_FFFF, 3'd2, data, response);
    bus_access(1'b1, CYCLES_ADDRESS, 32'hFFFF_FFFF, 3'd2, data, response);
    bus_access(1'b1, LANES_ADDRESS, 32'hFFFF_FFFF, 3'd2, data, response);
    bus_check(STEP_INFO_ADDRESS, 32'h0, 32'hFFFF_030F, "STEP_INFO after a write");
    bus_check(CYCLES_ADDRESS, 32'h0, 32'hFFFF_FFFF, "CYCLES after a write");
    bus_check(LANES_ADDRESS, 32'(lanes), 32'h7, "LANES after a write");

    // unsupported transfers: ERROR and no effect
    bus_write(THRESH_LO_ADDRESS, 32'hFFFF_FFFF, RESP_ERROR, 3'd0);
    bus_write(THRESH_LO_ADDRESS, 32'hFFFF_FFFF, RESP_ERROR, 3'd1);
    bus_write(THRESH_LO_ADDRESS, 32'hFFFF_FFFF, RESP_ERROR, 3'd3);
    bus_write(THRESH_LO_ADDRESS + 16'd1, 32'hFFFF_FFFF, RESP_ERROR, 3'd0);
    bus_write(THRESH_LO_ADDRESS + 16'd2, 32'hFFFF_FFFF, RESP_ERROR, 3'd2);
    bus_write(THRESH_LO_ADDRESS + 16'd1, 32'hFFFF_FFFF, RESP_ERROR, 3'd2);
    bus_read(THRESH_LO_ADDRESS, data, RESP_ERROR, 3'd0);
    bus_read(THRESH_LO_ADDRESS + 16'd2, data, RESP_ERROR, 3'd1);
    bus_read(BANK_BASE + 16'd2, data, RESP_ERROR, 3'd2);
    bus_check(THRESH_LO_ADDRESS, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "THRESH_LO after refused transfers");
    for (int i = 0; i < 9; i++) begin
      bus_read(UNMAPPED[i], data, RESP_ERROR);
      bus_write(UNMAPPED[i], 32'hFFFF_FFFF, RESP_ERROR);
    end
    if (lanes == 3) begin
      bus_read(BANK_BASE + 16'h0C00, data, RESP_ERROR);
      bus_write(BANK_BASE + 16'h0FFC, 32'h0, RESP_ERROR);
      bus_read(GATHER_BASE + 16'h0C00, data, RESP_ERROR);
      bus_write(GATHER_BASE + 16'h0FFC, 32'h0, RESP_ERROR);
    end
    check_register_values("after refused transfers");
    progress("register fields and ERROR responses checked");

    // a transfer with hsel low goes to another slave, with wait states
    bus_other_slave();
    bus_check(THRESH_LO_ADDRESS, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "THRESH_LO after a write to another slave");

    // pipelined reads, NONSEQ then SEQ
    for (int i = 0; i <= 10; i++) burst_add(1'b0, 16'(4 * i), '0, i != 0);
    bus_burst("register burst");
    if (burst_read_data[1][12:0] !== 13'd1234 || burst_read_data[3] !== 32'h5A5A_A5A5 ||
        burst_read_data[4][15:0] !== 16'hEDCB || burst_read_data[5] !== 32'h8421_F00D ||
        burst_read_data[10][2:0] !== 3'(lanes) || burst_read_data[0][11:8] !== 4'h5)
      fail("register burst read returned wrong values");

    // The master goes on without cancelling after an ERROR response, so the
    // transfer whose address phase meets the second ERROR cycle must be taken.
    burst_add(1'b1, THRESH_LO_ADDRESS, 32'h0F1E_2D3C);
    burst_add(1'b0, UNMAPPED[0], '0, 1'b0, 1'b1);
    burst_add(1'b1, THRESH_LO_ADDRESS, 32'h4B5A_6978);
    burst_add(1'b1, UNMAPPED[4], 32'hFFFF_FFFF, 1'b0, 1'b1);
    burst_add(1'b0, THRESH_LO_ADDRESS, '0);
    burst_add(1'b0, UNMAPPED[1], '0, 1'b0, 1'b1);
    burst_add(1'b1, THRESH_LO_ADDRESS, 32'h5A5A_A5A5);
    bus_burst("transfers behind ERROR responses");
    if (burst_read_data[4] !== 32'h4B5A_6978)
      fail($sformatf("read behind an ERROR response returned THRESH_LO %h, expected 4B5A6978", burst_read_data[4]));
    bus_check(THRESH_LO_ADDRESS, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "THRESH_LO written behind an ERROR response");
    progress("transfers pipelined behind ERROR responses checked");

    // one word in every lane's bank and gather copy, each lane with its own value
    for (int l = 0; l < lanes; l++) begin
      burst_add(1'b1, lane_word(1'b0, l, 77), pattern(24 + l, 77));
      burst_add(1'b1, lane_word(1'b1, l, 77), pattern(28 + l, 77));
    end
    bus_burst("lane words");
    if (lanes == 3) begin
      bus_write(lane_word(1'b0, 3, 77), 32'hFFFF_FFFF, RESP_ERROR);
      bus_write(lane_word(1'b1, 3, 77), 32'hFFFF_FFFF, RESP_ERROR);
      bus_read(lane_word(1'b0, 3, 77), data, RESP_ERROR);
      bus_read(lane_word(1'b1, 3, 77), data, RESP_ERROR);
    end
    for (int l = lanes - 1; l >= 0; l--) begin
      burst_add(1'b0, lane_word(1'b0, l, 77), '0);
      burst_add(1'b0, lane_word(1'b1, l, 77), '0);
    end
    for (int l = 0; l < lanes; l++) begin
      burst_add(1'b0, lane_word(1'b1, l, 77), '0);
      burst_add(1'b0, lane_word(1'b0, l, 77), '0);
    end
    bus_burst("lane words read back");
    for (int l = 0; l < lanes; l++) begin
      check_word($sformatf("bank %0d word 77, lanes read downwards", l), burst_read_data[2 * (lanes - 1 - l)],
                 pattern(24 + l, 77));
      check_word($sformatf("gather %0d word 77, lanes read downwards", l), burst_read_data[2 * (lanes - 1 - l) + 1],
                 pattern(28 + l, 77));
      check_word($sformatf("gather %0d word 77, lanes read upwards", l), burst_read_data[2 * lanes + 2 * l],
                 pattern(28 + l, 77));
      check_word($sformatf("bank %0d word 77, lanes read upwards", l), burst_read_data[2 * lanes + 2 * l + 1],
                 pattern(24 + l, 77));
    end
    progress("bank and gather words of every lane read back with their own values");

    // memories: fill every word, then read a spread of words back
    bus_write(CTRL_ADDRESS, 32'h0);
    bus_write(SWITCH_LO_ADDRESS, 32'h0);
    bus_write(SWITCH_HI_ADDRESS, 32'h0);
    for (int l = 0; l < lanes; l++) begin
      for (int w = 0; w < 256; w++)
        burst_add(1'b1, BANK_BASE + 16'(16'h400 * l + 4 * w), w < 192 ? 32'h0 : 32'h03FC_0000 | 32'(w));
      for (int w = 0; w < 256; w++)
        burst_add(1'b1, GATHER_BASE + 16'(16'h400 * l + 4 * w), w < 128 ? pattern(4 + l, w) : solution_word(w - 128));
    end
    for (int w = 0; w < 256; w++) begin
      burst_add(1'b1, STORE_A_BASE + 16'(8 * w), w < 64 ? solution_word(2 * w) : pattern(8, w));
      burst_add(1'b1, STORE_A_BASE + 16'(8 * w + 4), w < 64 ? solution_word(2 * w + 1) : pattern(9, w));
      burst_add(1'b1, STORE_B_BASE + 16'(8 * w), pattern(10, w));
      burst_add(1'b1, STORE_B_BASE + 16'(8 * w + 4), pattern(11, w));
    end
    bus_burst("memory fill");
    words = '{0, 1, 2, 3, 4, 8, 16, 32, 64, 127, 128, 129, 170, 191, 192, 193, 200, 254, 255};
    for (int l = 0; l < lanes; l++)
      foreach (words[i]) begin
        burst_add(1'b0, BANK_BASE + 16'(16'h400 * l + 4 * words[i]), '0);
        burst_add(1'b0, GATHER_BASE + 16'(16'h400 * l + 4 * words[i]), '0);
      end
    foreach (words[i]) begin
      burst_add(1'b0, STORE_A_BASE + 16'(8 * words[i] + 4), '0);
      burst_add(1'b0, STORE_A_BASE + 16'(8 * words[i]), '0);
      burst_add(1'b0, STORE_B_BASE + 16'(8 * words[i]), '0);
      burst_add(1'b0, STORE_B_BASE + 16'(8 * words[i] + 4), '0);
    end
    bus_burst("memory read back");
    begin
      int n;
      n = 0;
      for (int l = 0; l < lanes; l++)
        foreach (words[i]) begin
          check_word($sformatf("bank %0d word %0d", l, words[i]), burst_read_data[n],
                     words[i] < 192 ? 32'h0 : 32'h03FC_0000 | 32'(words[i]));
          check_word($sformatf("gather %0d word %0d", l, words[i]), burst_read_data[n + 1],
                     words[i] < 128 ? pattern(4 + l, words[i]) : solution_word(words[i] - 128));
          n += 2;
        end
      foreach (words[i]) begin
        check_word($sformatf("store A word %0d high", words[i]), burst_read_data[n],
                   words[i] < 64 ? solution_word(2 * words[i] + 1) : pattern(9, words[i]));
        check_word($sformatf("store A word %0d low", words[i]), burst_read_data[n + 1],
                   words[i] < 64 ? solution_word(2 * words[i]) : pattern(8, words[i]));
        check_word($sformatf("store B word %0d low", words[i]), burst_read_data[n + 2], pattern(10, words[i]));
        check_word($sformatf("store B word %0d high", words[i]), burst_read_data[n + 3], pattern(11, words[i]));
        n += 4;
      end
    end

    // a 64-bit word is written by its high half; the held low half is not yet stored
    bus_write(STORE_B_BASE + 16'(8 * 77), 32'h1357_9BDF);
    bus_check(STORE_B_BASE + 16'(8 * 77), pattern(10, 77), 32'hFFFF_FFFF, "store B low half before the high write");
    bus_write(STORE_B_BASE + 16'(8 * 77 + 4), 32'h2468_ACE0);
    bus_check(STORE_B_BASE + 16'(8 * 77), 32'h1357_9BDF, 32'hFFFF_FFFF, "store B low half after the high write");
    bus_check(STORE_B_BASE + 16'(8 * 77 + 4), 32'h2468_ACE0, 32'hFFFF_FFFF, "store B high half");
    progress("memory contents checked");

    // memories and the switch state refuse access while enabled
    bus_write(CTRL_ADDRESS, CTRL_ENABLE);
    bus_read(BANK_BASE, data, RESP_ERROR);
    bus_write(BANK_BASE + 16'h10, 32'hFFFF_FFFF, RESP_ERROR);
    bus_write(GATHER_BASE + 16'h204, 32'hFFFF_FFFF, RESP_ERROR);
    bus_write(STORE_A_BASE + 16'h8, 32'hFFFF_FFFF, RESP_ERROR);
    bus_write(STORE_A_BASE + 16'hC, 32'hFFFF_FFFF, RESP_ERROR);
    bus_read(STORE_B_BASE, data, RESP_ERROR);
    bus_write(SWITCH_LO_ADDRESS, 32'hFFFF_FFFF, RESP_ERROR);
    bus_write(CTRL_ADDRESS, 32'h0);
    check_memory("bank 0 word 4", BANK_BASE + 16'h10, 32'h0);
    check_memory("gather 0 word 129", GATHER_BASE + 16'h204, solution_word(1));
    check_memory("store A word 1 low", STORE_A_BASE + 16'h8, solution_word(2));
    check_memory("store A word 1 high", STORE_A_BASE + 16'hC, solution_word(3));
    check_memory("SWITCH_LO", SWITCH_LO_ADDRESS, 32'h0);

    // model error step: a packet before its strobe waits, solve skipped
    bus_write(FIRST_BEAT_ADDRESS, 32'd1200);
    current_first_beat = 1200;
    bus_write(ITER_LIMIT_ADDRESS, 32'd8);
    bus_write(THRESH_LO_ADDRESS, 32'h0);
    bus_write(THRESH_HI_ADDRESS, 32'h0);
    bus_write(CTRL_ADDRESS, CTRL_LOAD_DONE | CTRL_ENABLE);
    bus_check(CTRL_ADDRESS, CTRL_ENABLE, 32'h0001_0F01, "CTRL after LOAD_DONE");
    bus_check(STATUS_ADDRESS, 32'h0, 32'h1FF, "STATUS after LOAD_DONE");
    load_ctrl = CTRL_ENABLE;
    model_error_step(1200, 1'b0, 1'b0, 0);
    bus_read(STATUS_ADDRESS, status);
    if (status[8:0] !== 9'h080) fail($sformatf("STATUS %h after a model error step, expected 080", status));
    bus_write(STATUS_ADDRESS, 32'h0000_007C);
    bus_check(STATUS_ADDRESS, 32'h080, 32'h1FF, "STATUS after clearing other sticky bits");
    bus_write(STATUS_ADDRESS, 32'h0000_0080);
    bus_check(STATUS_ADDRESS, 32'h000, 32'h1FF, "STATUS after clearing MODEL_ERROR");
    cleared_through = record_count - 1;

    // a strobe during the step is refused, then ENABLE falls during the step
    model_error_step(1200, 1'b1, 1'b1, 1);
    bus_read(STATUS_ADDRESS, status);
    if (status[8:0] !== 9'h088) fail($sformatf("STATUS %h after a refused strobe, expected 088", status));
    check_memory("bank 0 word 1 once stopped", BANK_BASE + 16'h4, 32'h0);
    check_memory("gather 0 word 129 once stopped", GATHER_BASE + 16'h204, solution_word(1));
    check_memory("SWITCH_LO once stopped", SWITCH_LO_ADDRESS, 32'h0);
    bus_check(STEP_INFO_ADDRESS, 32'h0002_0200, 32'hFFFF_030F, "STEP_INFO after two steps");
    progress("model error steps, refused strobe and stopped access checked");

    // a step whose packet waits behind a discarded one that spans D: late,
    // and its own packet is dropped as a discard
    bus_write(STATUS_ADDRESS, STICKY_BITS);
    cleared_through = record_count - 1;
    late_behind_discard(1200);
    bus_check(STATUS_ADDRESS, 32'h004, 32'h1FF, "STATUS after a late step behind a discarded packet");
    bus_check(STEP_INFO_ADDRESS, 32'h0003_0200, 32'hFFFF_030F, "STEP_INFO after the late step");

    // ENABLE and STATUS writes swept across a strobe and a status set
    register_races();
    finish_run();
  endtask

  function automatic void check_word(input string what, input logic [31:0] data, input logic [31:0] expected);
    if (data !== expected) fail($sformatf("%s: read %h, expected %h", what, data, expected));
  endfunction

  task automatic check_register_values(input string what);
    bus_check(FIRST_BEAT_ADDRESS, 32'd1234, 32'h1FFF, {what, ": FIRST_BEAT"});
    bus_check(ITER_LIMIT_ADDRESS, 32'hF, 32'hF, {what, ": ITER_LIMIT"});
    bus_check(THRESH_LO_ADDRESS, 32'h5A5A_A5A5, 32'hFFFF_FFFF, {what, ": THRESH_LO"});
    bus_check(THRESH_HI_ADDRESS, 32'hEDCB, 32'hFFFF, {what, ": THRESH_HI"});
    bus_check(SWITCH_LO_ADDRESS, 32'h8421_F00D, 32'hFFFF_FFFF, {what, ": SWITCH_LO"});
    bus_check(SWITCH_HI_ADDRESS, 32'h7BDE_0FF2, 32'hFFFF_FFFF, {what, ": SWITCH_HI"});
    bus_check(CTRL_ADDRESS, 32'h0000_0500, 32'h0001_0F01, {what, ": CTRL"});
  endtask

  task automatic check_memory(input string what, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bus_read(address, data);
    check_word(what, data, expected);
  endtask

  // ---------------------------------------------------------------------------
  // register writes in the cycle of a strobe or of a status set
  //
  // Every access below starts at an hclk edge inside a window of phases after
  // a clk_core edge, so that it reaches the core registers the same number of
  // cycles after that edge. The window is chosen at run time for the clk_core
  // period: in it, this edge and the next six hclk edges stay at least
  // RACE_CLEARANCE_NS clear of a clk_core edge. The edges are measured at
  // every access, and a run fails rather than judge an access placed closer.
  // The strobe is moved one clk_core cycle at a time against the access. A
  // STATUS read at each position finds the cycle of the event: the first
  // position whose read no longer sees it is the one where the access and the
  // event share a cycle.

  localparam real RACE_CLEARANCE_NS = 0.4;
  localparam int  RACE_BUS_EDGES = 6;
  localparam int  RACE_POSITIONS = 24;
  localparam int  RACE_FIRST_BEAT = 64;
  localparam int  DISCARD_LIMIT = 255;

  int race_discards = 0;
  int race_steps = 0;

  real race_phase_low = -1.0;
  real race_phase_high = -1.0;
  int  race_lead = 1;
  real race_clearance = 0.0;
  int  race_accesses = 0;

  // smallest distance from a clk_core edge of an aligned hclk edge at this
  // phase and of the six hclk edges from the lead-th one after it
  function automatic real bus_edge_clearance(input real phase, input int lead);
    real clearance;
    real position;
    clearance = core_period_ns;
    for (int k = lead - 1; k < lead + RACE_BUS_EDGES; k++) begin
      position = phase + (k < lead ? 0 : k) * bus_period_ns;
      position = position - core_period_ns * $floor(position / core_period_ns);
      if (position < clearance) clearance = position;
      if (core_period_ns - position < clearance) clearance = core_period_ns - position;
    end
    return clearance;
  endfunction

  // Pick the widest window of phases that keeps the rule, 2 ps inside it,
  // because the clock edges fall on the 1 ps time grid.
  function automatic void choose_race_window(input int lead);
    real low;
    real phase;
    bit  in_window;
    in_window = 1'b0;
    low = 0.0;
    race_phase_low = -1.0;
    race_phase_high = -1.0;
    race_lead = lead;
    for (int point = 0; point < int'(core_period_ns * 1000.0); point++) begin
      phase = 0.001 * point;
      if (bus_edge_clearance(phase, lead) >= RACE_CLEARANCE_NS + 0.002) begin
        if (!in_window) low = phase;
        in_window = 1'b1;
        if (phase - low > race_phase_high - race_phase_low) begin
          race_phase_low = low;
          race_phase_high = phase;
        end
      end else begin
        in_window = 1'b0;
      end
    end
    if (race_phase_low < 0.0)
      fail($sformatf("sweeps: no phase keeps %0d hclk edges %0.1f ns clear of clk_core at %0.3f ns", RACE_BUS_EDGES + 1,
                     RACE_CLEARANCE_NS, core_period_ns));
    else
      progress($sformatf("sweeps: aligned hclk edges %0.3f to %0.3f ns after a clk_core edge, edges %0d to %0d after them checked",
                         race_phase_low, race_phase_high, lead, lead + RACE_BUS_EDGES - 1));
  endfunction

  // measure an hclk edge against the clk_core edges around it
  function automatic void measure_bus_edge();
    real offset;
    real clearance;
    offset = $realtime - core_edge_time;
    clearance = offset < core_period_ns - offset ? offset : core_period_ns - offset;
    if (clearance < race_clearance) race_clearance = clearance;
    if (clearance < RACE_CLEARANCE_NS)
      fail($sformatf("sweeps: an hclk edge falls %0.3f ns from a clk_core edge, under the %0.1f ns rule", clearance,
                     RACE_CLEARANCE_NS));
  endfunction

  function automatic void start_sweep_clearance();
    race_clearance = core_period_ns;
    race_accesses = 0;
  endfunction

  function automatic string sweep_clearance_text();
    return $sformatf("smallest clearance %0.3f ns over %0d accesses", race_clearance, race_accesses);
  endfunction

  task automatic align_to_core();
    real offset;
    do begin
      @(posedge hclk);
      offset = $realtime - core_edge_time;
    end while (offset < race_phase_low || offset > race_phase_high);
    race_accesses++;
    measure_bus_edge();
    fork
      begin
        repeat (race_lead - 1) @(posedge hclk);
        repeat (RACE_BUS_EDGES) begin
          @(posedge hclk);
          measure_bus_edge();
        end
      end
    join_none
  endtask

  // a late step without a packet: it streams the stored solution at F
  function automatic int late_record(input longint strobe, input int position);
    int r;
    r = new_record();
    rec_case_step[r] = position;
    rec_strobe_edge[r] = strobe;
    rec_first_beat[r] = RACE_FIRST_BEAT;
    rec_started[r] = 1'b1;
    rec_output[r] = 1'b1;
    rec_flags[r] = 8'h86;
    for (int k = 0; k < output_beats; k++) rec_expect[r][k] = {solution_word(2 * k + 1), solution_word(2 * k)};
    return r;
  endfunction

  // the first position whose read no longer sees the event, or -1
  function automatic int same_cycle_position(input bit seen [RACE_POSITIONS], input string what);
    int position;
    position = -1;
    for (int d = 2; d <= RACE_POSITIONS; d++)
      if (seen[d - 2] && !seen[d - 1]) begin
        if (position >= 0) fail($sformatf("%s: the read sees the event again after position %0d", what, position));
        position = d;
      end
    if (position < 0)
      fail($sformatf("%s: no position puts the access in the cycle of the event (first read %b, last %b)", what,
                     seen[0], seen[RACE_POSITIONS - 1]));
    return position;
  endfunction

  function automatic string bits_text(input bit seen [RACE_POSITIONS]);
    string text;
    text = "";
    for (int d = 0; d < RACE_POSITIONS; d++) text = {text, seen[d] ? "1" : "0"};
    return text;
  endfunction

  // the solution that late steps stream, and the settings of the sweeps
  task automatic race_setup();
    bus_write(CTRL_ADDRESS, 32'h0);
    for (int w = 0; w < output_beats; w++) begin
      burst_add(1'b1, STORE_A_BASE + 16'(8 * w), solution_word(2 * w));
      burst_add(1'b1, STORE_A_BASE + 16'(8 * w + 4), solution_word(2 * w + 1));
    end
    bus_burst("stored solution for the sweeps");
    bus_write(FIRST_BEAT_ADDRESS, 32'(RACE_FIRST_BEAT));
    current_first_beat = RACE_FIRST_BEAT;
    bus_write(CTRL_ADDRESS, CTRL_LOAD_DONE);
    bus_write(STATUS_ADDRESS, STICKY_BITS);
  endtask

  // ENABLE written in the strobe's cycle: the strobe sees the old value
  task automatic enable_race();
    bit busy_seen [RACE_POSITIONS];
    logic [31:0] data;
    int same_cycle;
    int accepted;
    int hits;

    // find the strobe's cycle with the solver enabled
    start_sweep_clearance();
    bus_write(CTRL_ADDRESS, CTRL_ENABLE);
    for (int d = 1; d <= RACE_POSITIONS; d++) begin
      longint base;
      int r;
      align_to_core();
      base = core_edge;
      r = late_record(base + d, d);
      plan_strobe(base + d, 1);
      bus_read(STATUS_ADDRESS, data);
      busy_seen[d - 1] = data[BUSY];
      race_steps++;
      race_discards++;
      wait (rec_done[r]);
    end
    same_cycle = same_cycle_position(busy_seen, "ENABLE sweep");
    progress($sformatf("ENABLE sweep: BUSY seen by the read %s", bits_text(busy_seen)));
    if (same_cycle < 0) return;

    // write ENABLE at each position; it starts only a strobe after its cycle
    bus_write(CTRL_ADDRESS, 32'h0);
    accepted = 0;
    hits = 0;
    for (int d = 1; d <= RACE_POSITIONS; d++) begin
      longint base;
      int r;
      bit starts;
      starts = d > same_cycle;
      align_to_core();
      base = core_edge;
      if (starts) r = late_record(base + d, d);
      plan_strobe(base + d, 1);
      bus_write(CTRL_ADDRESS, CTRL_ENABLE);
      if (starts) wait (rec_done[r]);
      else wait_core_then_bus(base + d + RACE_FIRST_BEAT + 8);
      bus_read(STEP_INFO_ADDRESS, data);
      if (data[31:16] !== 16'(race_steps)) accepted++;
      if (starts) race_steps++;
      race_discards++;
      if (data[31:16] !== 16'(race_steps)) begin
        fail($sformatf("ENABLE sweep position %0d: STEP_INFO counts %0d steps, expected %0d (strobe %s)", d,
                       data[31:16], 16'(race_steps), d == same_cycle ? "in the write's cycle must see the old ENABLE" :
                       starts ? "after the write must start a step" : "before the write must start nothing"));
        race_steps = int'(data[31:16]);
      end
      if (d == same_cycle) hits++;
      bus_write(CTRL_ADDRESS, 32'h0);
    end
    progress($sformatf("probe: ENABLE write in the strobe's cycle at position %0d of %0d, run %0d time(s); %0d strobes started a step",
                       same_cycle, RACE_POSITIONS, hits, accepted));
    progress($sformatf("ENABLE sweep: %s", sweep_clearance_text()));
    if (hits == 0) fail("ENABLE sweep: the write never met the strobe in one cycle");
  endtask

  // STROBE_REFUSED cleared in the cycle that sets it: the bit stays set
  task automatic clear_race();
    bit set_seen [RACE_POSITIONS];
    logic [31:0] data;
    int same_cycle;
    int kept;
    int hits;

    start_sweep_clearance();
    bus_write(CTRL_ADDRESS, CTRL_ENABLE);
    for (int pass = 0; pass < 2; pass++) begin
      kept = 0;
      hits = 0;
      for (int d = 1; d <= RACE_POSITIONS; d++) begin
        longint base;
        int r;
        align_to_core();
        base = core_edge;
        r = late_record(base + 2, d);
        plan_strobe(base + 2, 1);
        plan_strobe(base + 3 + d, 1);
        if (pass == 0) bus_read(STATUS_ADDRESS, data);
        else bus_write(STATUS_ADDRESS, 32'h1 << STROBE_REFUSED);
        if (pass == 0) set_seen[d - 1] = data[STROBE_REFUSED];
        race_steps++;
        race_discards += 2;
        wait (rec_done[r]);
        @(posedge hclk);
        bus_read(STATUS_ADDRESS, data);
        if (pass == 1) begin
          bit stays;
          stays = d >= same_cycle;
          if (data[STROBE_REFUSED] !== stays)
            fail($sformatf("STATUS clear sweep position %0d: STROBE_REFUSED %b after a clear %s", d,
                           data[STROBE_REFUSED], d == same_cycle ? "in the cycle of its set, expected 1" :
                           stays ? "before its set, expected 1" : "after its set, expected 0"));
          if (data[STROBE_REFUSED] === 1'b1) kept++;
          if (d == same_cycle) hits++;
        end else if (data[STROBE_REFUSED] !== 1'b1) begin
          fail($sformatf("STATUS clear sweep position %0d: STROBE_REFUSED not set by a strobe in a step", d));
        end
        bus_write(STATUS_ADDRESS, STICKY_BITS);
      end
      if (pass == 0) begin
        same_cycle = same_cycle_position(set_seen, "STATUS clear sweep");
        progress($sformatf("STATUS clear sweep: STROBE_REFUSED seen by the read %s", bits_text(set_seen)));
        if (same_cycle < 0) return;
      end
    end
    progress($sformatf("probe: STROBE_REFUSED cleared in the cycle of its set at position %0d of %0d, run %0d time(s); the bit stayed set at %0d positions",
                       same_cycle, RACE_POSITIONS, hits, kept));
    progress($sformatf("STATUS clear sweep: %s", sweep_clearance_text()));
    if (hits == 0) fail("STATUS clear sweep: the clear never met the set in one cycle");
  endtask

  // every refused strobe and every late step without a packet drops one packet
  task automatic drain_discards(input int count);
    logic [31:0] data;
    longint deadline;
    int r;
    r = new_record();
    rec_beats[r] = 65;
    rec_tlast_beat[r] = 64;
    for (int b = 0; b < 72; b++) rec_packet[r][b] = {random_next(), random_next()};
    for (int n = 0; n < count; n++) begin
      queue_packet(r, core_edge + 4);
      if (n >= count - 2) begin
        deadline = core_edge + 100 * count;
        while (!packets_drained() && core_edge < deadline) @(posedge clk_core);
        @(posedge hclk);
        bus_read(STATUS_ADDRESS, data);
        if (data[DISCARD_PENDING] !== (n == count - 2))
          fail($sformatf("DISCARD_PENDING %b after %0d of %0d dropped packets", data[DISCARD_PENDING], n + 1, count));
      end
    end
    progress($sformatf("%0d packets dropped, then DISCARD_PENDING fell", count));
  endtask

  task automatic register_races();
    logic [31:0] data;
    longint base;
    int extra;
    bus_read(STEP_INFO_ADDRESS, data);
    race_steps = int'(data[31:16]);
    race_discards = 0;
    race_setup();
    choose_race_window(1);
    if (race_phase_low >= 0.0) begin
      enable_race();
      clear_race();
    end

    // strobes while stopped take the discard count past its limit of 255
    bus_write(CTRL_ADDRESS, 32'h0);
    @(posedge hclk);
    base = core_edge + 4;
    extra = DISCARD_LIMIT + 5 - race_discards;
    for (int n = 0; n < extra; n++) plan_strobe(base + 2 * n, 1);
    wait_core_then_bus(base + 2 * extra + 2);
    progress($sformatf("%0d discards from the sweeps and %0d strobes while stopped", race_discards, extra));
    drain_discards(DISCARD_LIMIT);
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin
    int unsigned name_hash;
    void'($value$plusargs("test=%s", test_name));
    name_hash = 5381;
    for (int i = 0; i < test_name.len(); i++) name_hash = name_hash * 33 + 32'(test_name[i]);
    seed = int'(name_hash % 1000);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    beat_log = $test$plusargs("beat_log");
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    bus_phase_ns = 0.2 + 0.001 * random_range(0, 12000);
    $display("test %s, seed %0d, clk_core %0.3f ns, hclk %0.1f ns from %0.3f ns", test_name, seed,
             core_period_ns, bus_period_ns, bus_phase_ns);

    fork
      // edges at exact multiples of the half period, so that rounding to
      // the time precision does not lengthen the period
      begin
        real edge_time;
        edge_time = core_period_ns / 2.0;
        forever begin
          #(edge_time - $realtime);
          clk_core = ~clk_core;
          edge_time += core_period_ns / 2.0;
        end
      end
      begin
        real edge_time;
        edge_time = bus_phase_ns;
        forever begin
          #(edge_time - $realtime);
          hclk = ~hclk;
          edge_time += bus_period_ns / 2.0;
        end
      end
      begin
        // Stop a run at about twice the longest seen, counted in clk_core
        // cycles so that it follows the period.
        repeat (test_name == "resets" ? 650_000 : test_name == "reset_sweep" ? 60_000 : 280_000) @(posedge clk_core);
        fail($sformatf("watchdog: test %s still running at clk_core edge %0d (%0t)", test_name, core_edge, $realtime));
        finish_run();
      end
    join_none

    // Assert both resets with an edge before the first clock edge, so that
    // every asynchronous reset acts at once, whatever the start state.
    #1.0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;

    case (test_name)
      "workload", "patch_max", "full_scale", "parity", "late", "strobes", "breakdown", "reload":
        test_case(test_name);
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "registers":   test_registers();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
