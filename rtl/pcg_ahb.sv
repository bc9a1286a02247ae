// AHB-Lite slave

module pcg_ahb #(
  parameter int LANES = 4
) (
  // clock and reset
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  // bridge
  output logic        request,
  output logic        load,
  output logic [13:2] load_address,
  output logic        load_write,
  output logic [31:0] load_data,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam int LAST_REGISTER = 10;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;

  // Decode the address phase
  logic start;
  logic mapped;
  logic legal;

  always_comb begin
    case (haddr[13:12])
      2'd0: mapped = (haddr[11:6] == 6'd0) & (haddr[5:2] <= 4'(LAST_REGISTER));
      2'd1: mapped = 32'(haddr[11:10]) < LANES;
      2'd2: mapped = 32'(haddr[11:10]) < LANES;
      default: mapped = 1'b1;
    endcase
  end

  assign start = hsel & hready & htrans[1] & ((state == IDLE) | (state == ERROR_SECOND));
  assign legal = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & (haddr[15:14] == 2'd0) & mapped;

  // Step the transfer
  logic complete;

  assign complete = (state == REQUEST) & core_ready & acknowledge;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (start) begin
          state_next = legal ? LOAD : ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      LOAD: begin
        state_next = WAIT;
      end
      WAIT: begin
        if (!acknowledge) begin
          state_next = core_ready ? REQUEST : ERROR_FIRST;
        end
      end
      REQUEST: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge) begin
          state_next = response_error ? ERROR_FIRST : IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      request <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
      request <= state_next == REQUEST;
    end
  end

  // Hold the address phase
  logic [13:2] address;
  logic        write;

  always_ff @(posedge clk) begin
    if (start) begin
      address <= haddr[13:2];
      write <= hwrite;
    end
  end

  // Hand the transfer to the bridge in the first data-phase cycle
  assign load = state == LOAD;
  assign load_address = address;
  assign load_write = write;
  assign load_data = hwdata;

  // Return the read data
  logic data_clock;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_mode),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= response_data;
    end
  end

  // Check the handshake
  request_after_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(request) |-> $past(!acknowledge));

  request_held: assert property (@(posedge clk) disable iff (!rst_n)
    request & $past(request) |-> $stable(address) & $stable(write));

endmodule
