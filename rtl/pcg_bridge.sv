// Request and acknowledge bridge

module pcg_bridge (
  input  logic        scan_mode,
  // bus side
  input  logic        hclk,
  input  logic        bus_rst_n,
  input  logic        request,
  input  logic        load,
  input  logic [13:2] load_address,
  input  logic        load_write,
  input  logic [31:0] load_data,
  output logic        acknowledge_bus,
  output logic        core_ready_bus,
  output logic [31:0] response_data,
  output logic        response_error,
  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [13:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  // Hold the request while it crosses
  logic        held_clock;
  logic [13:2] held_address;
  logic        held_write;
  logic [31:0] held_data;

  clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (load),
    .test_enable (scan_mode),
    .gated_clk   (held_clock)
  );

  // These registers have no reset, so that a bus reset cannot change them
  // while the core may still be taking a request.
  always_ff @(posedge held_clock) begin
    held_address <= load_address;
    held_write <= load_write;
    held_data <= load_data;
  end

  // Synchronize towards the bus
  logic acknowledge;

  // The acknowledge synchronizer comes out of reset busy, so that the first
  // request waits until the core side is seen idle.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_bus)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (core_rst_n),
    .q     (core_ready_bus)
  );

  // Synchronize towards the core
  logic request_core;

  // The request synchronizer comes out of reset high, so that only a low
  // sample taken after the reset counts as the request seen low.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Serve a request once it has been seen low since the core reset
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    HOLD
  } state_t;

  state_t state;
  logic   seen_low;
  logic   take;

  assign take = (state == IDLE) & request_core & seen_low;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      seen_low <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= take;
      if (!request_core) begin
        seen_low <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (take) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_done) begin
            state <= HOLD;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_core) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the held request in the core domain
  logic capture_clock;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_mode),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_address <= held_address;
    access_write <= held_write;
    access_write_data <= held_data;
  end

  // Hold the response while acknowledge is high
  logic response_enable;
  logic response_clock;

  assign response_enable = (state == ACCESS) & access_done;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_mode),
    .gated_clk   (response_clock)
  );

  // The core reset leaves these alone, because the bus side takes them while
  // its synchronized acknowledge still shows the answer, up to two hclk edges
  // after the reset. An access that the reset cut before its answer ends with
  // ERROR once the bus side sees the core in reset.
  always_ff @(posedge response_clock) begin
    response_data <= access_read_data;
    response_error <= access_error;
  end

  // Check the handshake
  held_while_request: assert property (@(posedge hclk) disable iff (!bus_rst_n)
    request & $past(request) |-> $stable(held_address) & $stable(held_write) & $stable(held_data));

  no_load_while_request: assert property (@(posedge hclk) disable iff (!bus_rst_n)
    load |-> !request);

  response_held: assert property (@(posedge clk) disable iff (!core_rst_n)
    acknowledge & $past(acknowledge) |-> $stable(response_data) & $stable(response_error));

  response_held_for_bus: assert property (@(posedge hclk) disable iff (!bus_rst_n)
    acknowledge_bus & $past(acknowledge_bus) |-> $stable(response_data) & $stable(response_error));

endmodule
