// Output unit

module pcg_output (
  // clock and reset
  input  logic        clk,
  input  logic        rst_n,
  // sequencer
  input  logic        output_start,
  output logic        last_accepted,
  // input unit
  output logic        read_done,
  // store A
  output logic        x_re,
  output logic [5:0]  x_index,
  // the output sign-extends bits 23 and 55 again, so the upper bytes are unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] x_data,
  /* verilator lint_on UNUSEDSIGNAL */
  // east ports
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  // Buffer depth: enough words to cover the read latency at one beat a cycle
  localparam int DEPTH = 6;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [2:0] RELEASE_WAIT = 3'd6;

  // A beat taken at the port is registered first and settles the buffer a
  // cycle later, so that m_axis_tready only gates the final step before its
  // fan-out. The settled values below include it.
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic                    take;
  logic                    take_seen;
  logic [2:0]              fill;
  logic [2:0]              fill_settled;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_settled;
  logic [6:0]              loaded;
  logic [6:0]              loaded_settled;

  assign fill_settled = fill - 3'(take_seen);
  assign read_settled = !take_seen ? read_pointer : (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
  assign loaded_settled = loaded + 7'(take_seen);

  // Read store A from D on
  logic       reading;
  logic [2:0] in_flight;
  logic       arrive;
  logic [3:0] outstanding;
  logic       issue;

  assign arrive = in_flight[2];
  assign outstanding = 4'(fill_settled) + 4'(x_re) + 4'(in_flight[0]) + 4'(in_flight[1]) + 4'(in_flight[2]);
  assign issue = reading & (outstanding < 4'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      x_re <= 1'b0;
      x_index <= 6'd0;
      in_flight <= 3'd0;
      read_done <= 1'b0;
    end else begin
      in_flight <= {in_flight[1:0], x_re};
      read_done <= x_re & (x_index == 6'd63);
      if (output_start) begin
        reading <= 1'b1;
        x_re <= 1'b1;
        x_index <= 6'd0;
      end else begin
        x_re <= issue;
        if (issue) begin
          x_index <= x_index + 6'd1;
          reading <= x_index != 6'd62;
        end
      end
    end
  end

  // Prefetch buffer of the 24-bit node pairs
  logic [47:0]             buffer [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (arrive) begin
      buffer[write_pointer] <= {x_data[55:32], x_data[23:0]};
    end
  end

  // Hold the first beat back until the edge before F
  logic       waiting;
  logic [2:0] wait_count;
  logic       released;
  logic       accept;
  logic       advance;
  logic       ready_to_take;

  assign accept = m_axis_tvalid & m_axis_tready;
  assign advance = !m_axis_tvalid | m_axis_tready;
  assign ready_to_take = released & (loaded_settled != 7'd64) & (fill_settled != 3'd0);
  assign take = advance & ready_to_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= 3'd0;
      take_seen <= 1'b0;
      loaded <= 7'd0;
      waiting <= 1'b0;
      wait_count <= 3'd0;
      released <= 1'b0;
    end else begin
      if (arrive) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= read_settled;
      fill <= fill_settled + 3'(arrive);
      take_seen <= take;
      loaded <= loaded_settled;
      if (output_start) begin
        waiting <= 1'b1;
        wait_count <= RELEASE_WAIT;
        released <= 1'b0;
        loaded <= 7'd0;
      end else if (waiting) begin
        wait_count <= wait_count - 3'd1;
        if (wait_count == 3'd1) begin
          waiting <= 1'b0;
          released <= 1'b1;
        end
      end
    end
  end

  // Stream the beats from registers
  logic [47:0] head;

  assign head = (read_settled <= LAST_ENTRY) ? buffer[read_settled] : 48'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      last_accepted <= 1'b0;
    end else begin
      last_accepted <= accept & m_axis_tlast;
      if (take) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= loaded_settled == 7'd63;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
        m_axis_tlast <= 1'b0;
      end
    end
  end

  logic [47:0] beat;

  always_ff @(posedge clk) begin
    if (advance) begin
      beat <= head;
    end
  end

  assign m_axis_tdata = {{8{beat[47]}}, beat[47:24], {8{beat[23]}}, beat[23:0]};

  // The buffer never overflows and the first beat is ready in time
  buffer_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    outstanding <= 4'(DEPTH));

  first_beat_ready: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(released) |-> fill != 3'd0);

endmodule
