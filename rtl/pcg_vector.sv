// Vector unit

module pcg_vector (
  // clock and reset
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  // step control
  input  logic        step_start,
  input  logic [3:0]  qshift,
  input  logic        spmv_start,
  input  logic        spmv_warm,
  // pass control
  input  logic        pass_start,
  input  logic [2:0]  pass_kind,
  input  logic        pass_read_slot,
  input  logic        pass_write_slot,
  input  logic [23:0] pass_m,
  input  logic [7:0]  pass_k,
  // rows from the reduction
  input  logic        row_valid,
  input  logic [6:0]  row_index,
  input  logic [23:0] row_q,
  input  logic [22:0] row_dinv,
  // input unit
  input  logic        b_we,
  input  logic [5:0]  b_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] b_data,
  /* verilator lint_on UNUSEDSIGNAL */
  // output unit
  input  logic        x_re,
  input  logic [5:0]  x_index,
  output logic [63:0] x_data,
  // gather broadcast
  output logic        gather_we,
  output logic [7:0]  gather_addr,
  output logic [23:0] gather_data,
  // host port
  input  logic        host_req,
  input  logic        host_write,
  input  logic [3:0]  host_select,
  input  logic [7:0]  host_address,
  input  logic [63:0] host_write_data,
  output logic [63:0] store_a_read_data,
  output logic [63:0] store_b_read_data,
  // results and status
  output logic [47:0] rz,
  output logic        overflow
);

  localparam logic [2:0] KIND_R0 = 3'd0;
  localparam logic [2:0] KIND_P0 = 3'd1;
  localparam logic [2:0] KIND_PASS1 = 3'd2;
  localparam logic [2:0] KIND_PASS2 = 3'd3;
  localparam logic [2:0] KIND_UPDATE = 3'd4;
  localparam logic [2:0] KIND_FLUSH = 3'd5;

  localparam logic [1:0] REGION_X = 2'd0;
  localparam logic [1:0] REGION_B = 2'd1;
  localparam logic [1:0] REGION_Q = 2'd0;
  localparam logic [1:0] REGION_DINV_B = 2'd1;
  localparam logic [1:0] REGION_R = 2'd2;
  localparam logic [1:0] REGION_DINV_A = 2'd3;

  // Last issue cycle: 128 operand and write slots plus two pairs of the
  // delayed inverse-diagonal read.
  localparam int LAST_ISSUE = 131;
  localparam int DRAIN = 20;
  localparam int DINV_LAG = 5;

  function automatic logic [31:0] extend(input logic [23:0] value);
    return {{8{value[23]}}, value};
  endfunction

  // Cycle parity, shared by the passes and the product writes
  logic phase;
  logic next_even;
  logic next_odd;

  assign next_even = phase;
  assign next_odd = ~phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Pass settings
  logic [2:0]  kind;
  logic        read_slot;
  logic        write_slot;
  logic [23:0] step_m;
  logic [7:0]  step_k;
  logic [3:0]  shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_R0;
    end else if (pass_start) begin
      kind <= pass_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_slot <= pass_read_slot;
      write_slot <= pass_write_slot;
      step_m <= pass_m;
      step_k <= pass_k;
      shift <= qshift;
    end
  end

  logic uses_q;
  logic uses_dinv;
  logic dinv_in_b;
  logic subtract_first;
  logic precondition_first;
  logic writes_a;
  logic writes_gathers;
  logic sums_rz;
  logic reads_b;
  logic scales_b;

  assign uses_q = (kind == KIND_R0) | (kind == KIND_PASS1);
  assign dinv_in_b = uses_q;
  assign uses_dinv = (kind <= KIND_PASS2);
  assign subtract_first = uses_q;
  assign precondition_first = (kind == KIND_P0) | (kind == KIND_PASS2);
  assign writes_a = ~precondition_first;
  assign writes_gathers = precondition_first | (kind == KIND_FLUSH);
  assign sums_rz = uses_q;
  assign reads_b = (kind != KIND_P0);

  // An update or flush with no step pending has m = 0 and reads a p slot that
  // may never have been written. Its operand is taken as zero, so that the
  // product stays known and the pass leaves x as it was.
  assign scales_b = reads_b & (step_m != 24'd0);

  // Pass sequencing
  logic       pass_wait;
  logic       pass_issue;
  logic [7:0] issue_count;
  logic       pass_drain;
  logic [4:0] drain_count;
  logic       pass_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_wait <= 1'b0;
      pass_issue <= 1'b0;
      issue_count <= 8'd0;
      pass_drain <= 1'b0;
      drain_count <= 5'd0;
    end else begin
      // Start the first read on an even cycle
      if (pass_start) begin
        pass_wait <= 1'b1;
      end else if (pass_wait & next_odd) begin
        pass_wait <= 1'b0;
        pass_issue <= 1'b1;
        issue_count <= 8'd0;
      end else if (pass_issue) begin
        issue_count <= issue_count + 8'd1;
        if (issue_count == 8'(LAST_ISSUE)) begin
          pass_issue <= 1'b0;
          pass_drain <= 1'b1;
          drain_count <= 5'd0;
        end
      end

      // Let the pipeline empty before the clock stops
      if (pass_drain) begin
        drain_count <= drain_count + 5'd1;
        if (drain_count == 5'(DRAIN)) begin
          pass_drain <= 1'b0;
        end
      end
    end
  end

  assign pass_busy = pass_wait | pass_issue | pass_drain;

  // Store reads of the pass
  logic       operand_issue;
  logic       dinv_issue;
  logic [5:0] operand_pair;
  logic [5:0] dinv_pair;

  assign operand_issue = pass_issue & ~issue_count[0] & (issue_count < 8'd128);
  assign dinv_issue = pass_issue & issue_count[0] & uses_dinv & (issue_count >= 8'(DINV_LAG));
  assign operand_pair = issue_count[6:1];
  assign dinv_pair = 6'((issue_count - 8'(DINV_LAG)) >> 1);

  // Gated clock for the pass registers
  logic pass_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pass_busy),
    .test_enable (scan_mode),
    .gated_clk   (pass_clk)
  );

  // Track operand and inverse-diagonal reads to their data
  logic [2:0] operand_delay;
  logic [5:0] operand_pair_delay [3];
  logic [2:0] dinv_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_delay <= 3'd0;
      dinv_delay <= 3'd0;
    end else begin
      operand_delay <= {operand_delay[1:0], operand_issue};
      dinv_delay <= {dinv_delay[1:0], dinv_issue};
    end
  end

  always_ff @(posedge pass_clk) begin
    operand_pair_delay[0] <= operand_pair;
    operand_pair_delay[1] <= operand_pair_delay[0];
    operand_pair_delay[2] <= operand_pair_delay[1];
  end

  // Step constants of the scale: rounding bit and unified right shift
  logic signed [8:0]  k_clipped;
  logic [48:0]        scale_round;
  logic [6:0]         scale_shift;

  always_comb begin
    if ($signed(step_k) > 8'sd24) begin
      k_clipped = 9'sd24;
    end else if ($signed(step_k) < -8'sd48) begin
      k_clipped = -9'sd48;
    end else begin
      k_clipped = 9'($signed(step_k));
    end
  end

  always_ff @(posedge pass_clk) begin
    scale_round <= (k_clipped < 0) ? (49'd1 << 6'(-k_clipped - 9'sd1)) : 49'd0;
    scale_shift <= 7'(9'sd24 - k_clipped);
  end

  // Split each operand pair into two nodes, low half first
  logic [13:0] node_valid;
  logic        node_high [14];
  logic [5:0]  node_pair [14];
  logic [23:0] hold_a;
  logic [23:0] hold_b;
  logic [23:0] node_a;
  logic [23:0] node_v;

  always_ff @(posedge pass_clk) begin
    if (operand_delay[2]) begin
      node_a <= store_a_read_data[23:0];
      node_v <= scales_b ? store_b_read_data[23:0] : 24'd0;
      hold_a <= store_a_read_data[55:32];
      hold_b <= scales_b ? store_b_read_data[55:32] : 24'd0;
    end else begin
      node_a <= hold_a;
      node_v <= hold_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 14; stage++) begin
        node_valid[stage] <= 1'b0;
      end
    end else begin
      node_valid[0] <= operand_delay[2] | (node_valid[0] & ~node_high[0]);
      for (int stage = 1; stage < 14; stage++) begin
        node_valid[stage] <= node_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    node_high[0] <= ~operand_delay[2];
    node_pair[0] <= operand_delay[2] ? operand_pair_delay[2] : node_pair[0];
    for (int stage = 1; stage < 14; stage++) begin
      node_high[stage] <= node_high[stage - 1];
      node_pair[stage] <= node_pair[stage - 1];
    end
  end

  // Carry the first operand along the scale
  logic [23:0] a_delay [5];

  always_ff @(posedge pass_clk) begin
    a_delay[0] <= node_a;
    for (int stage = 1; stage < 5; stage++) begin
      a_delay[stage] <= a_delay[stage - 1];
    end
  end

  // Scale: multiply m by v in two halves of v
  logic signed [37:0] scale_low;
  logic signed [37:0] scale_high;

  always_ff @(posedge pass_clk) begin
    scale_low <= 38'($signed({1'b0, step_m}) * $signed({1'b0, node_v[11:0]}));
    scale_high <= 38'($signed({1'b0, step_m}) * $signed(node_v[23:12]));
  end

  // Scale: sum the halves
  logic signed [47:0] scale_product;

  always_ff @(posedge pass_clk) begin
    scale_product <= 48'(scale_high <<< 12) + 48'(scale_low);
  end

  // Scale: add the rounding bit
  logic signed [48:0] scale_rounded;

  always_ff @(posedge pass_clk) begin
    scale_rounded <= 49'(scale_product) + $signed(scale_round);
  end

  // Scale: shift by 24 - k
  logic signed [72:0] scale_shifted;

  always_ff @(posedge pass_clk) begin
    scale_shifted <= $signed({scale_rounded, 24'd0}) >>> scale_shift;
  end

  // Scale: saturate
  logic [23:0] scaled;
  logic        scaled_saturated;
  logic        scale_fits;

  assign scale_fits = (scale_shifted[72:23] == {50{1'b0}}) | (scale_shifted[72:23] == {50{1'b1}});

  always_ff @(posedge pass_clk) begin
    if (scale_fits) begin
      scaled <= scale_shifted[23:0];
    end else begin
      scaled <= scale_shifted[72] ? 24'h800000 : 24'h7fffff;
    end
    scaled_saturated <= ~scale_fits;
  end

  // Combine the first operand with the scaled term
  logic signed [24:0] combine_sum;
  logic [23:0]        combined;
  logic               combined_saturated;
  logic               combine_fits;

  always_comb begin
    if (subtract_first) begin
      combine_sum = 25'($signed(a_delay[4])) - 25'($signed(scaled));
    end else begin
      combine_sum = 25'($signed(a_delay[4])) + 25'($signed(scaled));
    end
  end

  assign combine_fits = precondition_first | (combine_sum[24] == combine_sum[23]);

  always_ff @(posedge pass_clk) begin
    if (precondition_first) begin
      combined <= a_delay[4];
    end else if (combine_fits) begin
      combined <= combine_sum[23:0];
    end else begin
      combined <= combine_sum[24] ? 24'h800000 : 24'h7fffff;
    end
    combined_saturated <= ~combine_fits;
  end

  // Keep the scaled term for the add after the preconditioner
  logic [23:0] scaled_delay_in;
  logic        scaled_saturated_in;

  always_ff @(posedge pass_clk) begin
    scaled_delay_in <= scaled;
    scaled_saturated_in <= scaled_saturated;
  end

  // Inverse diagonal stream, read two pairs after its operands
  logic [22:0] dinv_low;
  logic [22:0] dinv_high;
  logic [22:0] dinv_node;
  logic [22:0] dinv_word_low;
  logic [22:0] dinv_word_high;

  assign dinv_word_low = dinv_in_b ? store_b_read_data[22:0] : store_a_read_data[22:0];
  assign dinv_word_high = dinv_in_b ? store_b_read_data[54:32] : store_a_read_data[54:32];

  always_ff @(posedge pass_clk) begin
    if (dinv_delay[2]) begin
      dinv_low <= dinv_word_low;
      dinv_high <= dinv_word_high;
    end
    dinv_node <= node_high[5] ? dinv_high : dinv_low;
  end

  // Precondition: multiply r by y in two halves of r, and set the rounding
  logic signed [30:0] z_low;
  logic signed [29:0] z_high;
  logic [5:0]         z_shift;
  logic [43:0]        z_round;
  logic [23:0]        combined_delay [6];
  logic [23:0]        scaled_delay [6];
  logic               saturated_delay [6];
  logic [5:0]         z_shift_sum;

  assign z_shift_sum = 6'd16 + {1'b0, dinv_node[22:18]} - {2'b00, shift};

  always_ff @(posedge pass_clk) begin
    z_low <= $signed({1'b0, combined[11:0]}) * $signed({1'b0, dinv_node[17:0]});
    z_high <= $signed(combined[23:12]) * $signed({1'b0, dinv_node[17:0]});
    z_shift <= z_shift_sum;
    z_round <= (z_shift_sum == 6'd0) ? 44'd0 : (44'd1 << (z_shift_sum - 6'd1));
    combined_delay[0] <= combined;
    scaled_delay[0] <= scaled_delay_in;
    saturated_delay[0] <= combined_saturated | scaled_saturated_in;
    for (int stage = 1; stage < 6; stage++) begin
      combined_delay[stage] <= combined_delay[stage - 1];
      scaled_delay[stage] <= scaled_delay[stage - 1];
      saturated_delay[stage] <= saturated_delay[stage - 1];
    end
  end

  // Precondition: sum the halves
  logic signed [41:0] z_product;
  logic [5:0]         z_shift_1;
  logic [43:0]        z_round_1;

  always_ff @(posedge pass_clk) begin
    z_product <= 42'(z_high <<< 12) + 42'(z_low);
    z_shift_1 <= z_shift;
    z_round_1 <= z_round;
  end

  // Precondition: add the rounding bit
  logic signed [43:0] z_rounded;
  logic [5:0]         z_shift_2;

  always_ff @(posedge pass_clk) begin
    z_rounded <= 44'(z_product) + $signed(z_round_1);
    z_shift_2 <= z_shift_1;
  end

  // Precondition: shift by 16 + e - QSHIFT
  logic signed [43:0] z_shifted;

  always_ff @(posedge pass_clk) begin
    z_shifted <= z_rounded >>> z_shift_2;
  end

  // Precondition: saturate z
  logic [23:0] z_value;
  logic        z_saturated;
  logic        z_fits;

  assign z_fits = (z_shifted[43:23] == {21{1'b0}}) | (z_shifted[43:23] == {21{1'b1}});

  always_ff @(posedge pass_clk) begin
    if (z_fits) begin
      z_value <= z_shifted[23:0];
    end else begin
      z_value <= z_shifted[43] ? 24'h800000 : 24'h7fffff;
    end
    z_saturated <= ~z_fits;
  end

  // Form the pass result
  logic signed [24:0] result_sum;
  logic [23:0]        result;
  logic               result_saturated;
  logic               result_fits;

  assign result_sum = 25'($signed(z_value)) + 25'($signed(scaled_delay[4]));
  assign result_fits = result_sum[24] == result_sum[23];

  always_ff @(posedge pass_clk) begin
    if (!precondition_first) begin
      result <= combined_delay[4];
    end else if (result_fits) begin
      result <= result_sum[23:0];
    end else begin
      result <= result_sum[24] ? 24'h800000 : 24'h7fffff;
    end
    result_saturated <= (precondition_first & ~result_fits) | (uses_dinv & z_saturated) | saturated_delay[4];
  end

  // Multiply r by z for rz in two halves of z
  logic signed [36:0] rz_low;
  logic signed [35:0] rz_high;
  logic signed [47:0] rz_term;

  always_ff @(posedge pass_clk) begin
    rz_low <= $signed(combined_delay[4]) * $signed({1'b0, z_value[11:0]});
    rz_high <= $signed(combined_delay[4]) * $signed(z_value[23:12]);
  end

  always_ff @(posedge pass_clk) begin
    rz_term <= 48'(rz_high <<< 12) + 48'(rz_low);
  end

  // Accumulate floor(r z / 2^7)
  always_ff @(posedge pass_clk) begin
    if (pass_wait & sums_rz) begin
      rz <= 48'd0;
    end else if (node_valid[13] & sums_rz) begin
      rz <= rz + 48'(rz_term >>> 7);
    end
  end

  // Pair the results for the store write
  logic [23:0] result_low;
  logic        result_write;
  logic [63:0] result_word;
  logic [7:0]  result_address;

  always_ff @(posedge pass_clk) begin
    if (~node_high[12]) begin
      result_low <= result;
    end
  end

  assign result_write = node_valid[12] & node_high[12];
  assign result_word = {extend(result), extend(result_low)};

  always_comb begin
    if (uses_q) begin
      result_address = {REGION_R, node_pair[12]};
    end else if (precondition_first) begin
      result_address = {1'b1, write_slot, node_pair[12]};
    end else begin
      result_address = {REGION_X, node_pair[12]};
    end
  end

  // Broadcast p and x to the gathers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_we <= 1'b0;
    end else begin
      gather_we <= node_valid[12] & writes_gathers;
    end
  end

  always_ff @(posedge clk) begin
    gather_addr <= {(kind == KIND_FLUSH), node_pair[12], node_high[12]};
    gather_data <= result;
  end

  // Pair the rows of a product
  logic        warm;
  logic [23:0] row_q_low;
  logic [22:0] row_dinv_low;
  logic [63:0] row_q_word;
  logic [63:0] row_dinv_word;
  logic [5:0]  row_pair;
  logic        row_q_pending;
  logic        row_dinv_a_pending;
  logic        row_dinv_b_pending;
  logic        row_q_write;
  logic        row_dinv_a_write;
  logic        row_dinv_b_write;
  logic        row_pair_done;

  assign row_pair_done = row_valid & row_index[0];

  always_ff @(posedge clk) begin
    if (spmv_start) begin
      warm <= spmv_warm;
    end
    if (row_valid & ~row_index[0]) begin
      row_q_low <= row_q;
      row_dinv_low <= row_dinv;
    end
    if (row_pair_done) begin
      row_q_word <= {extend(row_q), extend(row_q_low)};
      row_dinv_word <= {9'd0, row_dinv, 9'd0, row_dinv_low};
      row_pair <= row_index[6:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q_pending <= 1'b0;
      row_dinv_a_pending <= 1'b0;
      row_dinv_b_pending <= 1'b0;
    end else begin
      row_q_pending <= row_pair_done | (row_q_pending & ~row_q_write);
      row_dinv_a_pending <= (row_pair_done & warm) | (row_dinv_a_pending & ~row_dinv_a_write);
      row_dinv_b_pending <= (row_pair_done & warm) | (row_dinv_b_pending & ~row_dinv_b_write);
    end
  end

  // Store A port
  logic        a_pass_read;
  logic        a_pass_write;
  logic        a_dinv_read;
  logic        a_select;
  logic        a_next_enable;
  logic        a_next_write;
  logic [7:0]  a_next_address;
  logic [63:0] a_next_data;
  logic        a_enable;
  logic        a_write;
  logic [7:0]  a_address;
  logic [63:0] a_write_data;

  assign a_pass_read = operand_issue;
  assign a_pass_write = result_write & writes_a;
  assign a_dinv_read = dinv_issue & ~dinv_in_b;
  assign a_select = host_req & (host_select == 4'd8);
  assign row_dinv_a_write = row_dinv_a_pending & ~a_pass_read & ~a_pass_write & ~a_dinv_read;

  // Choose the access of the next cycle, passes first
  always_comb begin
    a_next_enable = 1'b1;
    a_next_write = 1'b0;
    a_next_address = host_address;
    a_next_data = host_write_data;
    if (a_pass_read) begin
      case (kind)
        KIND_R0: a_next_address = {REGION_B, operand_pair};
        KIND_UPDATE, KIND_FLUSH: a_next_address = {REGION_X, operand_pair};
        default: a_next_address = {REGION_R, operand_pair};
      endcase
    end else if (a_pass_write) begin
      a_next_write = 1'b1;
      a_next_address = result_address;
      a_next_data = result_word;
    end else if (a_dinv_read) begin
      a_next_address = {REGION_DINV_A, dinv_pair};
    end else if (row_dinv_a_pending) begin
      a_next_write = 1'b1;
      a_next_address = {REGION_DINV_A, row_pair};
      a_next_data = row_dinv_word;
    end else if (b_we) begin
      a_next_write = 1'b1;
      a_next_address = {REGION_B, b_index};
      a_next_data = {extend(b_data[55:32]), extend(b_data[23:0])};
    end else if (x_re) begin
      a_next_address = {REGION_X, x_index};
    end else begin
      a_next_enable = a_select;
      a_next_write = host_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      a_write <= 1'b0;
    end else begin
      a_enable <= a_next_enable;
      a_write <= a_next_write;
    end
  end

  always_ff @(posedge clk) begin
    a_address <= a_next_address;
    a_write_data <= a_next_data;
  end

  sram_256x64 u_store_a (
    .clk        (clk),
    .enable     (a_enable),
    .write      (a_write),
    .address    (a_address),
    .write_data (a_write_data),
    .read_data  (store_a_read_data)
  );

  assign x_data = store_a_read_data;

  // Store B port
  logic        b_pass_read;
  logic        b_pass_write;
  logic        b_dinv_read;
  logic        b_pass_busy;
  logic        b_select;
  logic        b_next_enable;
  logic        b_next_write;
  logic [7:0]  b_next_address;
  logic [63:0] b_next_data;
  logic        b_enable;
  logic        b_write;
  logic [7:0]  b_address;
  logic [63:0] b_write_data;

  assign b_pass_read = operand_issue & reads_b;
  assign b_pass_write = result_write & ~writes_a;
  assign b_dinv_read = dinv_issue & dinv_in_b;
  assign b_pass_busy = b_pass_read | b_pass_write | b_dinv_read;
  assign b_select = host_req & (host_select == 4'd9);
  assign row_q_write = row_q_pending & next_odd & ~b_pass_busy;
  assign row_dinv_b_write = row_dinv_b_pending & next_even & ~b_pass_busy;

  // Choose the access of the next cycle, passes first
  always_comb begin
    b_next_enable = 1'b1;
    b_next_write = 1'b0;
    b_next_address = host_address;
    b_next_data = host_write_data;
    if (b_pass_read) begin
      if (uses_q) begin
        b_next_address = {REGION_Q, operand_pair};
      end else begin
        b_next_address = {1'b1, read_slot, operand_pair};
      end
    end else if (b_pass_write) begin
      b_next_write = 1'b1;
      b_next_address = result_address;
      b_next_data = result_word;
    end else if (b_dinv_read) begin
      b_next_address = {REGION_DINV_B, dinv_pair};
    end else if (row_q_write) begin
      b_next_write = 1'b1;
      b_next_address = {REGION_Q, row_pair};
      b_next_data = row_q_word;
    end else if (row_dinv_b_write) begin
      b_next_write = 1'b1;
      b_next_address = {REGION_DINV_B, row_pair};
      b_next_data = row_dinv_word;
    end else begin
      b_next_enable = b_select;
      b_next_write = host_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_enable <= 1'b0;
      b_write <= 1'b0;
    end else begin
      b_enable <= b_next_enable;
      b_write <= b_next_write;
    end
  end

  always_ff @(posedge clk) begin
    b_address <= b_next_address;
    b_write_data <= b_next_data;
  end

  sram_256x64 u_store_b (
    .clk        (clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (b_write_data),
    .read_data  (store_b_read_data)
  );

  // Flag every saturation of the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (step_start) begin
      overflow <= 1'b0;
    end else if (node_valid[12] & result_saturated) begin
      overflow <= 1'b1;
    end
  end

endmodule
