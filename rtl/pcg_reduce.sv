// Row reduction

module pcg_reduce #(
  parameter int LANES = 4
) (
  // clock and reset
  input  logic                clk,
  input  logic                rst_n,
  // control
  input  logic                step_start,
  input  logic                spmv_start,
  input  logic                spmv_warm,
  input  logic [3:0]          qshift,
  // lanes
  input  logic [LANES-1:0]    lane_valid,
  input  logic [42*LANES-1:0] lane_product,
  input  logic [18*LANES-1:0] lane_coef,
  input  logic [24*LANES-1:0] lane_value,
  input  logic [7*LANES-1:0]  lane_column,
  input  logic [LANES-1:0]    lane_row_end,
  // rows
  output logic                row_valid,
  output logic [6:0]          row_index,
  output logic [23:0]         row_q,
  output logic [22:0]         row_dinv,
  // results and status
  output logic [47:0]         pq,
  output logic                model_error,
  output logic                overflow
);

  localparam int LAST_SLOT = 191;
  localparam int ROWS = 128;

  // Seed of the reciprocal, floor(2^15 / (129 + 2t) + 1/2)
  function automatic logic [7:0] seed(input int t);
    int divisor;
    divisor = 129 + 2 * t;
    return 8'((65536 + divisor) / (2 * divisor));
  endfunction

  // Product settings
  logic       warm;
  logic [3:0] shift;

  always_ff @(posedge clk) begin
    if (spmv_start) begin
      warm <= spmv_warm;
      shift <= qshift;
    end
  end

  // Register the lane outputs, padded to four lanes
  logic               in_valid;
  logic signed [41:0] in_product [4];
  logic [17:0]        in_coef [4];
  logic [23:0]        in_value [4];
  logic [6:0]         in_column [4];
  logic [3:0]         in_row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= &lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < LANES) begin
        in_product[lane] <= lane_product[42*lane +: 42];
        in_coef[lane] <= lane_coef[18*lane +: 18];
        in_value[lane] <= lane_value[24*lane +: 24];
        in_column[lane] <= lane_column[7*lane +: 7];
        in_row_end[lane] <= lane_row_end[lane];
      end else begin
        in_product[lane] <= 42'd0;
        in_coef[lane] <= 18'd0;
        in_value[lane] <= 24'd0;
        in_column[lane] <= 7'd0;
        in_row_end[lane] <= 1'b0;
      end
    end
  end

  // Split the slot at its row end
  logic [3:0] low_mask;
  logic       slot_end;
  logic       start_lane_0;
  logic [1:0] end_lane;

  always_comb begin
    logic end_seen;
    end_seen = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      low_mask[lane] = ~end_seen;
      end_seen = end_seen | in_row_end[lane];
    end
  end

  assign slot_end = |in_row_end;

  always_comb begin
    end_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (in_row_end[lane]) begin
        end_lane = 2'(lane);
      end
    end
  end

  // Add lane pairs on each side of the split
  logic signed [42:0] low_pair [2];
  logic signed [42:0] high_pair [2];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      low_pair[pair] <= (low_mask[2*pair] ? 43'(in_product[2*pair]) : 43'sd0) + (low_mask[2*pair+1] ? 43'(in_product[2*pair+1]) : 43'sd0);
      high_pair[pair] <= (low_mask[2*pair] ? 43'sd0 : 43'(in_product[2*pair])) + (low_mask[2*pair+1] ? 43'sd0 : 43'(in_product[2*pair+1]));
    end
  end

  // Track the open row and check each row as it closes
  logic        first_is_start;
  logic [17:0] open_coef;
  logic [23:0] open_value;
  logic [6:0]  open_column;
  logic [8:0]  row_count;
  logic [7:0]  slot_count;
  logic [17:0] close_coef;
  logic [23:0] close_value;
  logic [6:0]  close_column;
  logic        close_in_range;
  logic        close_bad;
  logic        count_bad;
  logic [1:0]  next_start_lane;
  logic        next_start_here;

  assign close_coef = start_lane_0 ? in_coef[0] : open_coef;
  assign close_value = start_lane_0 ? in_value[0] : open_value;
  assign close_column = start_lane_0 ? in_column[0] : open_column;
  assign close_in_range = row_count < 9'(ROWS);
  assign close_bad = (close_column != row_count[6:0]) | close_coef[17] | (close_coef == 18'd0);
  assign next_start_lane = end_lane + 2'd1;
  assign next_start_here = slot_end & (end_lane != 2'(LANES - 1));
  assign start_lane_0 = first_is_start;
  assign count_bad = (row_count + 9'(slot_end)) != 9'(ROWS);

  logic               row_close [2];
  logic [6:0]         row_number [2];
  logic [17:0]        row_diag [2];
  logic [23:0]        row_p [2];
  logic               row_diag_good [2];
  logic               tree_valid;
  logic               accumulate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_is_start <= 1'b0;
      row_count <= 9'd0;
      slot_count <= 8'd0;
      model_error <= 1'b0;
      tree_valid <= 1'b0;
      row_close[0] <= 1'b0;
    end else begin
      tree_valid <= in_valid;
      row_close[0] <= in_valid & slot_end & close_in_range;
      if (spmv_start) begin
        first_is_start <= 1'b1;
        row_count <= 9'd0;
        slot_count <= 8'd0;
      end else if (in_valid) begin
        first_is_start <= in_row_end[LANES-1];
        row_count <= row_count + 9'(slot_end);
        slot_count <= slot_count + 8'd1;
      end

      // Flag a bad first entry, a bad diagonal or a row count other than 128
      if (step_start) begin
        model_error <= 1'b0;
      end else if (in_valid & slot_end & close_in_range & close_bad) begin
        model_error <= 1'b1;
      end else if (in_valid & (slot_count == 8'(LAST_SLOT)) & count_bad) begin
        model_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // Keep the first entry of the row left open
    if (in_valid) begin
      if (next_start_here) begin
        open_coef <= in_coef[next_start_lane];
        open_value <= in_value[next_start_lane];
        open_column <= in_column[next_start_lane];
      end else if (start_lane_0) begin
        open_coef <= in_coef[0];
        open_value <= in_value[0];
        open_column <= in_column[0];
      end
    end

    row_number[0] <= row_count[6:0];
    row_diag[0] <= close_coef;
    row_p[0] <= close_value;
    row_diag_good[0] <= ~close_coef[17] & (close_coef != 18'd0);
  end

  // Sum each side of the split
  logic signed [43:0] low_sum;
  logic signed [43:0] high_sum;

  always_ff @(posedge clk) begin
    low_sum <= 44'(low_pair[0]) + 44'(low_pair[1]);
    high_sum <= 44'(high_pair[0]) + 44'(high_pair[1]);
    row_number[1] <= row_number[0];
    row_diag[1] <= row_diag[0];
    row_p[1] <= row_p[0];
    row_diag_good[1] <= row_diag_good[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_close[1] <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      row_close[1] <= row_close[0];
      accumulate_valid <= tree_valid;
    end
  end

  // Accumulate the open row and emit the closed one
  logic signed [47:0] accumulator;
  logic signed [47:0] row_sum;
  logic signed [47:0] closed_sum;
  logic               closed_valid;
  logic [6:0]         closed_number;
  logic [17:0]        closed_diag;
  logic [23:0]        closed_p;
  logic               closed_diag_good;

  assign row_sum = accumulator + 48'(low_sum);

  always_ff @(posedge clk) begin
    if (spmv_start) begin
      accumulator <= 48'sd0;
    end else if (accumulate_valid) begin
      accumulator <= row_close[1] ? 48'(high_sum) : row_sum;
    end
    closed_sum <= row_sum;
    closed_number <= row_number[1];
    closed_diag <= row_diag[1];
    closed_p <= row_p[1];
    closed_diag_good <= row_diag_good[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_valid <= 1'b0;
    end else begin
      closed_valid <= accumulate_valid & row_close[1];
    end
  end

  // Round q by QSHIFT: shift, then add the last bit shifted out
  logic signed [47:0] q_shifted;
  logic               q_round;
  logic signed [47:0] q_rounded;
  logic [23:0]        q_value;
  logic               q_saturated;

  always_ff @(posedge clk) begin
    q_shifted <= closed_sum >>> shift;
    q_round <= (shift != 4'd0) & closed_sum[4'(shift - 4'd1)];
  end

  always_ff @(posedge clk) begin
    q_rounded <= q_shifted + 48'(q_round);
  end

  // Saturate q to 24 bits
  logic q_fits;

  assign q_fits = (q_rounded[47:23] == {25{1'b0}}) | (q_rounded[47:23] == {25{1'b1}});

  always_ff @(posedge clk) begin
    if (q_fits) begin
      q_value <= q_rounded[23:0];
    end else begin
      q_value <= q_rounded[47] ? 24'h800000 : 24'h7fffff;
    end
    q_saturated <= ~q_fits;
  end

  // Find the leading one of the diagonal
  logic [16:0] recip_d;
  logic [4:0]  recip_e [5];
  logic        recip_good [6];
  logic [4:0]  leading_one;

  always_comb begin
    leading_one = 5'd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (closed_diag[bit_index]) begin
        leading_one = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    recip_d <= closed_diag[16:0];
    recip_e[0] <= leading_one;
    recip_good[0] <= closed_diag_good;
  end

  // Normalize the diagonal to 2^16 <= n < 2^17
  logic [16:0] recip_n [2];

  always_ff @(posedge clk) begin
    recip_n[0] <= recip_d << (5'd16 - recip_e[0]);
    recip_e[1] <= recip_e[0];
    recip_good[1] <= recip_good[0];
  end

  // Look up the seed
  logic [7:0] seed_value;
  logic [7:0] recip_y0 [3];

  always_comb begin
    seed_value = 8'd0;
    for (int t = 0; t < 64; t++) begin
      if (recip_n[0][15:10] == 6'(t)) begin
        seed_value = seed(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    recip_y0[0] <= seed_value;
    recip_n[1] <= recip_n[0];
    recip_e[2] <= recip_e[1];
    recip_good[2] <= recip_good[1];
  end

  // Multiply n by the seed
  logic [24:0] recip_ny;

  always_ff @(posedge clk) begin
    recip_ny <= recip_n[1] * recip_y0[0];
    recip_y0[1] <= recip_y0[0];
    recip_e[3] <= recip_e[2];
    recip_good[3] <= recip_good[2];
  end

  // Form the Newton correction u = 2^25 - n y0
  logic [25:0] recip_u;

  always_ff @(posedge clk) begin
    recip_u <= 26'h2000000 - {1'b0, recip_ny};
    recip_y0[2] <= recip_y0[1];
    recip_e[4] <= recip_e[3];
    recip_good[4] <= recip_good[3];
  end

  // Multiply the seed by the correction
  logic [17:0] recip_y;
  logic [4:0]  recip_exponent;

  always_ff @(posedge clk) begin
    recip_y <= 18'((34'(recip_y0[2]) * 34'(recip_u)) >> 16);
    recip_exponent <= recip_e[4];
    recip_good[5] <= recip_good[4];
  end

  // Delay the row to meet the reciprocal
  localparam int ROW_DELAY = 6;

  logic        row_pipe_valid [ROW_DELAY];
  logic [6:0]  row_pipe_number [ROW_DELAY];
  logic [23:0] row_pipe_p [ROW_DELAY];
  logic [23:0] q_delay [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < ROW_DELAY; stage++) begin
        row_pipe_valid[stage] <= 1'b0;
      end
    end else begin
      row_pipe_valid[0] <= closed_valid;
      for (int stage = 1; stage < ROW_DELAY; stage++) begin
        row_pipe_valid[stage] <= row_pipe_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_pipe_number[0] <= closed_number;
    row_pipe_p[0] <= closed_p;
    for (int stage = 1; stage < ROW_DELAY; stage++) begin
      row_pipe_number[stage] <= row_pipe_number[stage - 1];
      row_pipe_p[stage] <= row_pipe_p[stage - 1];
    end
    q_delay[0] <= q_value;
    q_delay[1] <= q_delay[0];
    q_delay[2] <= q_delay[1];
  end

  // Register the row for the vector unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_pipe_valid[ROW_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    row_index <= row_pipe_number[ROW_DELAY-1];
    row_q <= q_delay[2];
    if (recip_good[5]) begin
      row_dinv <= {recip_exponent, recip_y};
    end else begin
      row_dinv <= 23'd0;
    end
  end

  // Multiply p by q in two halves of q
  logic signed [36:0] pq_low;
  logic signed [35:0] pq_high;
  logic signed [47:0] pq_term;
  logic               pq_low_valid;
  logic               pq_term_valid;

  always_ff @(posedge clk) begin
    pq_low <= $signed(row_pipe_p[2]) * $signed({1'b0, q_value[11:0]});
    pq_high <= $signed(row_pipe_p[2]) * $signed(q_value[23:12]);
  end

  always_ff @(posedge clk) begin
    pq_term <= 48'(pq_high <<< 12) + 48'(pq_low);
  end

  // Accumulate floor(p q / 2^7)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pq_low_valid <= 1'b0;
      pq_term_valid <= 1'b0;
      overflow <= 1'b0;
    end else begin
      pq_low_valid <= row_pipe_valid[2] & ~warm;
      pq_term_valid <= pq_low_valid;
      if (step_start) begin
        overflow <= 1'b0;
      end else if (row_pipe_valid[2] & q_saturated) begin
        overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spmv_start) begin
      pq <= 48'd0;
    end else if (pq_term_valid) begin
      pq <= pq + 48'(pq_term >>> 7);
    end
  end

endmodule
