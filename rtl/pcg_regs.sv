// Registers and host memory access

module pcg_regs #(
  parameter int LANES = 4
) (
  // clock and reset
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  // access from the bridge
  input  logic                access_valid,
  input  logic                access_write,
  input  logic [13:2]         access_address,
  input  logic [31:0]         access_write_data,
  output logic                access_done,
  output logic [31:0]         access_read_data,
  output logic                access_error,
  // configuration
  output logic                enable,
  output logic                model_valid,
  output logic [3:0]          qshift,
  output logic [12:0]         first_beat,
  output logic [3:0]          iter_limit,
  output logic [47:0]         thresh,
  // switch-state register
  output logic [1:0]          switch_write,
  output logic [31:0]         switch_write_data,
  input  logic [63:0]         switch_state,
  // status
  input  logic                step_active,
  input  logic                discard_pending,
  input  logic                set_late,
  input  logic                set_refused,
  input  logic                set_packet_error,
  input  logic                set_breakdown,
  input  logic                set_overflow,
  input  logic                set_model_error,
  input  logic [31:0]         step_info,
  input  logic [31:0]         cycles,
  // host port
  output logic                host_req,
  output logic                host_write,
  output logic [3:0]          host_select,
  output logic [7:0]          host_address,
  output logic [63:0]         host_write_data,
  input  logic [32*LANES-1:0] bank_read_data,
  input  logic [32*LANES-1:0] gather_read_data,
  input  logic [63:0]         store_a_read_data,
  input  logic [63:0]         store_b_read_data
);

  localparam logic [12:0] FIRST_BEAT_RESET = 13'd6400;
  localparam logic [12:0] FIRST_BEAT_MIN = 13'd64;
  localparam logic [3:0]  ITER_LIMIT_RESET = 4'd8;

  // Register index
  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] FIRST_BEAT = 4'd1;
  localparam logic [3:0] ITER_LIMIT = 4'd2;
  localparam logic [3:0] THRESH_LO = 4'd3;
  localparam logic [3:0] THRESH_HI = 4'd4;
  localparam logic [3:0] SWITCH_LO = 4'd5;
  localparam logic [3:0] SWITCH_HI = 4'd6;
  localparam logic [3:0] STATUS = 4'd7;
  localparam logic [3:0] STEP_INFO = 4'd8;
  localparam logic [3:0] CYCLES = 4'd9;
  localparam logic [3:0] LANE_COUNT = 4'd10;

  // Decode the access
  logic       stopped;
  logic       register_page;
  logic [3:0] index;
  logic       register_write;
  logic       memory_access;
  logic       store_page;
  logic       low_half;
  logic       hold_low;
  logic       switch_access;

  assign stopped = !enable & !step_active;
  assign register_page = access_address[13:12] == 2'd0;
  assign index = access_address[5:2];
  assign register_write = access_valid & register_page & access_write;
  assign memory_access = access_valid & !register_page;
  assign store_page = access_address[13:12] == 2'd3;
  assign low_half = !access_address[2];
  assign hold_low = memory_access & stopped & store_page & access_write & low_half;
  assign switch_access = register_write & ((index == SWITCH_LO) | (index == SWITCH_HI));

  // Hand switch-state writes to the input unit while stopped
  assign switch_write[0] = switch_access & stopped & (index == SWITCH_LO);
  assign switch_write[1] = switch_access & stopped & (index == SWITCH_HI);
  assign switch_write_data = access_write_data;

  // Gate the wide registers with their writes. The registers whose reset
  // value is not zero stay on the free clock, so that they reset with the
  // clock running even where a simulation starts with the reset low and no
  // reset edge.
  logic ctrl_write;
  logic first_beat_write;
  logic iter_limit_write;
  logic thresh_lo_write;
  logic thresh_hi_write;
  logic thresh_lo_clock;
  logic thresh_hi_clock;
  logic low_clock;

  assign ctrl_write = register_write & (index == CTRL);
  assign first_beat_write = register_write & (index == FIRST_BEAT);
  assign iter_limit_write = register_write & (index == ITER_LIMIT);
  assign thresh_lo_write = register_write & (index == THRESH_LO);
  assign thresh_hi_write = register_write & (index == THRESH_HI);

  clock_gate u_thresh_lo_gate (
    .clk         (clk),
    .enable      (thresh_lo_write),
    .test_enable (scan_mode),
    .gated_clk   (thresh_lo_clock)
  );

  clock_gate u_thresh_hi_gate (
    .clk         (clk),
    .enable      (thresh_hi_write),
    .test_enable (scan_mode),
    .gated_clk   (thresh_hi_clock)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (hold_low),
    .test_enable (scan_mode),
    .gated_clk   (low_clock)
  );

  // Configuration registers
  logic model_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      qshift <= 4'd0;
      model_invalid <= 1'b1;
      first_beat <= FIRST_BEAT_RESET;
      iter_limit <= ITER_LIMIT_RESET;
    end else begin
      if (ctrl_write) begin
        enable <= access_write_data[0];
        qshift <= access_write_data[11:8];
        model_invalid <= model_invalid & !access_write_data[16];
      end
      if (first_beat_write) begin
        first_beat <= (access_write_data[12:0] < FIRST_BEAT_MIN) ? FIRST_BEAT_MIN : access_write_data[12:0];
      end
      if (iter_limit_write) begin
        iter_limit <= access_write_data[3:0];
      end
    end
  end

  assign model_valid = !model_invalid;

  logic [31:0] thresh_low;
  logic [15:0] thresh_high;

  always_ff @(posedge thresh_lo_clock or negedge rst_n) begin
    if (!rst_n) begin
      thresh_low <= 32'd0;
    end else begin
      thresh_low <= access_write_data;
    end
  end

  always_ff @(posedge thresh_hi_clock or negedge rst_n) begin
    if (!rst_n) begin
      thresh_high <= 16'd0;
    end else begin
      thresh_high <= access_write_data[15:0];
    end
  end

  assign thresh = {thresh_high, thresh_low};

  // Sticky status bits; a set in the cycle of a clear wins
  logic       status_write;
  logic [7:2] clear;
  logic [7:2] set;
  logic [7:2] sticky;

  assign status_write = register_write & (index == STATUS);
  assign clear = status_write ? access_write_data[7:2] : 6'd0;
  assign set = {set_model_error, set_overflow, set_breakdown, set_packet_error, set_refused, set_late};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 6'd0;
    end else begin
      sticky <= set | (sticky & ~clear);
    end
  end

  // Read the registers
  logic [31:0] register_data;

  always_comb begin
    case (index)
      CTRL: register_data = {20'd0, qshift, 7'd0, enable};
      FIRST_BEAT: register_data = {19'd0, first_beat};
      ITER_LIMIT: register_data = {28'd0, iter_limit};
      THRESH_LO: register_data = thresh[31:0];
      THRESH_HI: register_data = {16'd0, thresh[47:32]};
      SWITCH_LO: register_data = switch_state[31:0];
      SWITCH_HI: register_data = switch_state[63:32];
      STATUS: register_data = {23'd0, discard_pending, sticky, step_active, model_invalid};
      STEP_INFO: register_data = step_info;
      CYCLES: register_data = cycles;
      LANE_COUNT: register_data = 32'(LANES);
      default: register_data = 32'd0;
    endcase
  end

  // Hold the low half of a 64-bit store word
  logic [31:0] low_word;

  always_ff @(posedge low_clock) begin
    low_word <= access_write_data;
  end

  // Issue the memory access and wait for its read data
  logic       memory_busy;
  logic [1:0] memory_wait;
  logic       issue;
  logic       capture;

  assign issue = memory_access & stopped & !hold_low;
  assign capture = memory_busy & (memory_wait == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_busy <= 1'b0;
      memory_wait <= 2'd0;
      host_req <= 1'b0;
    end else begin
      host_req <= issue;
      if (issue) begin
        memory_busy <= 1'b1;
        memory_wait <= 2'd0;
      end else if (capture) begin
        memory_busy <= 1'b0;
      end else if (memory_busy) begin
        memory_wait <= memory_wait + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      host_write <= access_write;
      host_address <= store_page ? access_address[10:3] : access_address[9:2];
      host_write_data <= {access_write_data, store_page ? low_word : access_write_data};
      if (store_page) begin
        host_select <= {3'b100, access_address[11]};
      end else begin
        host_select <= {1'b0, access_address[13], access_address[11:10]};
      end
    end
  end

  // Select the returned word
  logic [31:0] memory_data;
  logic [63:0] store_word;

  assign store_word = host_select[0] ? store_b_read_data : store_a_read_data;

  always_comb begin
    memory_data = 32'd0;
    if (host_select[3]) begin
      memory_data = access_address[2] ? store_word[63:32] : store_word[31:0];
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (32'(host_select[1:0]) == lane) begin
          memory_data = host_select[2] ? gather_read_data[32*lane +: 32] : bank_read_data[32*lane +: 32];
        end
      end
    end
  end

  // Respond to the bridge
  logic respond_now;
  logic respond_error;
  logic respond;
  logic response_clock;

  assign respond_now = access_valid & !issue;
  assign respond_error = (memory_access & !stopped) | (switch_access & !stopped);
  assign respond = respond_now | capture;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_mode),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= respond;
    end
  end

  always_ff @(posedge response_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_read_data <= 32'd0;
      access_error <= 1'b0;
    end else if (capture) begin
      access_read_data <= memory_data;
      access_error <= 1'b0;
    end else begin
      access_read_data <= register_page ? register_data : 32'd0;
      access_error <= respond_error;
    end
  end

  // Memory users never meet the host
  host_only_when_stopped: assert property (@(posedge clk) disable iff (!rst_n)
    host_req |-> !step_active & !enable);

  one_access_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
    access_valid |-> !memory_busy);

endmodule
