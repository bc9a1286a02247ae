// Scalar unit

module pcg_scalar (
  // clock and reset
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  // control
  input  logic        div_start,
  input  logic        div_beta,
  input  logic        rz_first,
  input  logic        rz_next,
  input  logic [47:0] thresh,
  // operands
  input  logic [47:0] rz,
  input  logic [47:0] pq,
  // results
  output logic        converged,
  output logic        pq_bad,
  output logic [23:0] alpha_m,
  output logic [7:0]  alpha_k,
  output logic [23:0] beta_m,
  output logic [7:0]  beta_k
);

  localparam int QUOTIENT_BITS = 23;
  localparam int STEP_LEAD = 0;
  localparam int STEP_NORMALIZE = 1;
  localparam int STEP_FIRST_BIT = 2;
  localparam int STEP_RESULT = STEP_FIRST_BIT + QUOTIENT_BITS;

  logic       div_go;
  logic       divide_beta;
  logic       div_busy;
  logic [4:0] div_step;

  // Take rz and test it against the threshold
  logic [47:0] rz_old;
  logic [47:0] rz_new;
  logic [47:0] taken;
  logic        taken_valid;
  logic [47:0] threshold;

  always_ff @(posedge clk) begin
    if (rz_first) begin
      rz_old <= rz;
    end else if (div_go & divide_beta) begin
      rz_old <= rz_new;
    end
    if (rz_next) begin
      rz_new <= rz;
    end
    if (rz_first | rz_next) begin
      taken <= rz;
    end
    threshold <= thresh;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      converged <= 1'b0;
    end else begin
      taken_valid <= rz_first | rz_next;
      if (taken_valid) begin
        converged <= ($signed(taken) <= $signed(threshold));
      end
    end
  end

  // Test p.q
  logic [47:0] pq_sample;

  always_ff @(posedge clk) begin
    pq_sample <= pq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pq_bad <= 1'b0;
    end else begin
      pq_bad <= ($signed(pq_sample) <= 48'sd0);
    end
  end

  // Divider control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_go <= 1'b0;
      divide_beta <= 1'b0;
      div_busy <= 1'b0;
      div_step <= 5'd0;
    end else begin
      div_go <= div_start;
      if (div_start) begin
        divide_beta <= div_beta;
      end
      if (div_go) begin
        div_busy <= 1'b1;
        div_step <= 5'd0;
      end else if (div_busy) begin
        div_step <= div_step + 5'd1;
        if (div_step == 5'(STEP_RESULT)) begin
          div_busy <= 1'b0;
        end
      end
    end
  end

  // Gated clock for the divider
  logic div_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (div_go | div_busy),
    .test_enable (scan_mode),
    .gated_clk   (div_clk)
  );

  // Take the operands
  logic [47:0] numerator;
  logic [47:0] denominator;

  always_ff @(posedge div_clk) begin
    if (div_go) begin
      numerator <= divide_beta ? rz_new : rz_old;
      denominator <= divide_beta ? rz_old : pq;
    end
  end

  // Find the leading ones
  logic [5:0] lead_num;
  logic [5:0] lead_den;
  logic [5:0] lead_num_next;
  logic [5:0] lead_den_next;

  always_comb begin
    lead_num_next = 6'd0;
    lead_den_next = 6'd0;
    for (int bit_index = 0; bit_index < 47; bit_index++) begin
      if (numerator[bit_index]) begin
        lead_num_next = 6'(bit_index);
      end
      if (denominator[bit_index]) begin
        lead_den_next = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge div_clk) begin
    if (div_step == 5'(STEP_LEAD)) begin
      lead_num <= lead_num_next;
      lead_den <= lead_den_next;
    end
  end

  // Normalize both to bit 46 and form k, clipped to [-48, 24]
  logic [47:0]       remainder;
  logic [46:0]       divisor;
  logic signed [7:0] exponent;
  logic signed [7:0] exponent_raw;

  assign exponent_raw = $signed({2'b00, lead_num}) - $signed({2'b00, lead_den}) - 8'sd22;

  // Divide, one quotient bit a cycle
  logic [48:0] difference;
  logic [22:0] quotient;

  assign difference = {1'b0, remainder} - {2'b00, divisor};

  always_ff @(posedge div_clk) begin
    if (div_step == 5'(STEP_NORMALIZE)) begin
      remainder <= {1'b0, 47'(numerator[46:0] << (6'd46 - lead_num))};
      divisor <= 47'(denominator[46:0] << (6'd46 - lead_den));
      exponent <= (exponent_raw < -8'sd48) ? -8'sd48 : exponent_raw;
    end else if (div_step < 5'(STEP_RESULT)) begin
      if (difference[48]) begin
        remainder <= {remainder[46:0], 1'b0};
      end else begin
        remainder <= 48'({difference[47:0], 1'b0});
      end
      quotient <= {quotient[21:0], ~difference[48]};
    end
  end

  // Hand over the step length
  always_ff @(posedge div_clk) begin
    if (div_step == 5'(STEP_RESULT)) begin
      if (divide_beta) begin
        beta_m <= {1'b0, quotient};
        beta_k <= exponent;
      end else begin
        alpha_m <= {1'b0, quotient};
        alpha_k <= exponent;
      end
    end
  end

endmodule
