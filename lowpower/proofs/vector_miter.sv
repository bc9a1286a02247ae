// Vector unit miter

module vector_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        step_start,
  input logic [3:0]  qshift,
  input logic        spmv_start,
  input logic        spmv_warm,
  input logic        pass_start,
  input logic [2:0]  pass_kind,
  input logic        pass_read_slot,
  input logic        pass_write_slot,
  input logic [23:0] pass_m,
  input logic [7:0]  pass_k,
  input logic        row_valid,
  input logic [6:0]  row_index,
  input logic [23:0] row_q,
  input logic [22:0] row_dinv,
  input logic        b_we,
  input logic [5:0]  b_index,
  input logic [63:0] b_data,
  input logic        x_re,
  input logic [5:0]  x_index,
  input logic        host_req,
  input logic        host_write,
  input logic [3:0]  host_select,
  input logic [7:0]  host_address,
  input logic [63:0] host_write_data
);

  // Clock, reset and input timing
  (* gclk *) logic global_clock;

  logic       clock_was = 1'b1;
  logic [2:0] reset_steps = 3'd0;

  logic [256:0] inputs;
  logic [256:0] inputs_was;

  assign inputs = {rst_n, step_start, qshift, spmv_start, spmv_warm, pass_start, pass_kind, pass_read_slot,
                   pass_write_slot, pass_m, pass_k, row_valid, row_index, row_q, row_dinv, b_we, b_index, b_data,
                   x_re, x_index, host_req, host_write, host_select, host_address, host_write_data};

  always @(posedge global_clock) begin
    clock_was <= clk;
    inputs_was <= inputs;
    if (reset_steps != 3'd5) begin
      reset_steps <= reset_steps + 3'd1;
    end
  end

  // The clock toggles at every step and the inputs change only with its rising edge, as if registers of clk drove
  // them. The reset is held over the first two rising edges.
  always_comb begin
    clock_toggles: assume (clk == !clock_was);
    reset_at_start: assume (rst_n == (reset_steps == 3'd5));
    if (!clk) begin
      inputs_after_rising_edge: assume (inputs == inputs_was);
    end
  end

  // Both versions of the unit
  logic [63:0] reference_x_data, revision_x_data;
  logic        reference_gather_we, revision_gather_we;
  logic [7:0]  reference_gather_addr, revision_gather_addr;
  logic [23:0] reference_gather_data, revision_gather_data;
  logic [63:0] reference_store_a_read_data, revision_store_a_read_data;
  logic [63:0] reference_store_b_read_data, revision_store_b_read_data;
  logic [47:0] reference_rz, revision_rz;
  logic        reference_overflow, revision_overflow;

  // State that the proof script brings out of both versions
  logic reference_phase, revision_phase;
  logic [2:0] reference_kind, revision_kind;
  logic reference_uses_dinv, revision_uses_dinv;
  logic reference_writes_gathers, revision_writes_gathers;
  logic reference_sums_rz, revision_sums_rz;
  logic reference_pass_wait, revision_pass_wait;
  logic reference_pass_issue, revision_pass_issue;
  logic [7:0] reference_issue_count, revision_issue_count;
  logic reference_pass_drain, revision_pass_drain;
  logic [4:0] reference_drain_count, revision_drain_count;
  logic reference_pass_busy, revision_pass_busy;
  logic [2:0] reference_operand_delay, revision_operand_delay;
  logic [2:0] reference_dinv_delay, revision_dinv_delay;
  logic [13:0] reference_node_valid, revision_node_valid;
  logic [13:0] reference_node_high, revision_node_high;
  logic [83:0] reference_node_pair, revision_node_pair;
  logic [17:0] reference_operand_pair_delay, revision_operand_pair_delay;
  logic reference_read_slot, revision_read_slot;
  logic reference_write_slot, revision_write_slot;
  logic [23:0] reference_step_m, revision_step_m;
  logic [7:0] reference_step_k, revision_step_k;
  logic [3:0] reference_shift, revision_shift;
  logic [48:0] reference_scale_round, revision_scale_round;
  logic [6:0] reference_scale_shift, revision_scale_shift;
  logic [23:0] reference_hold_a, revision_hold_a;
  logic [23:0] reference_hold_b, revision_hold_b;
  logic [23:0] reference_node_a, revision_node_a;
  logic [23:0] reference_node_v, revision_node_v;
  logic [119:0] reference_a_delay, revision_a_delay;
  logic [37:0] reference_scale_low, revision_scale_low;
  logic [37:0] reference_scale_high, revision_scale_high;
  logic [47:0] reference_scale_product, revision_scale_product;
  logic [48:0] reference_scale_rounded, revision_scale_rounded;
  logic [72:0] reference_scale_shifted, revision_scale_shifted;
  logic [23:0] reference_scaled, revision_scaled;
  logic reference_scaled_saturated, revision_scaled_saturated;
  logic [23:0] reference_combined, revision_combined;
  logic reference_combined_saturated, revision_combined_saturated;
  logic reference_scaled_saturated_in, revision_scaled_saturated_in;
  logic [23:0] reference_scaled_delay_in, revision_scaled_delay_in;
  logic [22:0] reference_dinv_low, revision_dinv_low;
  logic [22:0] reference_dinv_high, revision_dinv_high;
  logic [22:0] reference_dinv_node, revision_dinv_node;
  logic [30:0] reference_z_low, revision_z_low;
  logic [29:0] reference_z_high, revision_z_high;
  logic [5:0] reference_z_shift, revision_z_shift;
  logic [43:0] reference_z_round, revision_z_round;
  logic [143:0] reference_combined_delay, revision_combined_delay;
  logic [143:0] reference_scaled_delay, revision_scaled_delay;
  logic [5:0] reference_saturated_delay, revision_saturated_delay;
  logic [41:0] reference_z_product, revision_z_product;
  logic [5:0] reference_z_shift_1, revision_z_shift_1;
  logic [43:0] reference_z_round_1, revision_z_round_1;
  logic [43:0] reference_z_rounded, revision_z_rounded;
  logic [5:0] reference_z_shift_2, revision_z_shift_2;
  logic [43:0] reference_z_shifted, revision_z_shifted;
  logic [23:0] reference_z_value, revision_z_value;
  logic reference_z_saturated, revision_z_saturated;
  logic [23:0] reference_result, revision_result;
  logic reference_result_saturated, revision_result_saturated;
  logic [36:0] reference_rz_low, revision_rz_low;
  logic [35:0] reference_rz_high, revision_rz_high;
  logic [47:0] reference_rz_term, revision_rz_term;
  logic [23:0] reference_result_low, revision_result_low;
  logic reference_warm, revision_warm;
  logic [23:0] reference_row_q_low, revision_row_q_low;
  logic [22:0] reference_row_dinv_low, revision_row_dinv_low;
  logic [63:0] reference_row_q_word, revision_row_q_word;
  logic [63:0] reference_row_dinv_word, revision_row_dinv_word;
  logic [5:0] reference_row_pair, revision_row_pair;
  logic reference_row_q_pending, revision_row_q_pending;
  logic reference_row_dinv_a_pending, revision_row_dinv_a_pending;
  logic reference_row_dinv_b_pending, revision_row_dinv_b_pending;
  logic reference_a_enable, revision_a_enable;
  logic reference_a_write, revision_a_write;
  logic [7:0] reference_a_address, revision_a_address;
  logic [63:0] reference_a_write_data, revision_a_write_data;
  logic reference_b_enable, revision_b_enable;
  logic reference_b_write, revision_b_write;
  logic [7:0] reference_b_address, revision_b_address;
  logic [63:0] reference_b_write_data, revision_b_write_data;
  logic [37:0] reference_scale_low_product, revision_scale_low_product;
  logic [37:0] reference_scale_high_product, revision_scale_high_product;
  logic [30:0] reference_z_low_product, revision_z_low_product;
  logic [29:0] reference_z_high_product, revision_z_high_product;
  logic [36:0] reference_rz_low_product, revision_rz_low_product;
  logic [35:0] reference_rz_high_product, revision_rz_high_product;

  pcg_vector_reference reference (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_mode            (1'b0),
    .step_start           (step_start),
    .qshift               (qshift),
    .spmv_start           (spmv_start),
    .spmv_warm            (spmv_warm),
    .pass_start           (pass_start),
    .pass_kind            (pass_kind),
    .pass_read_slot       (pass_read_slot),
    .pass_write_slot      (pass_write_slot),
    .pass_m               (pass_m),
    .pass_k               (pass_k),
    .row_valid            (row_valid),
    .row_index            (row_index),
    .row_q                (row_q),
    .row_dinv             (row_dinv),
    .b_we                 (b_we),
    .b_index              (b_index),
    .b_data               (b_data),
    .x_re                 (x_re),
    .x_index              (x_index),
    .x_data               (reference_x_data),
    .gather_we            (reference_gather_we),
    .gather_addr          (reference_gather_addr),
    .gather_data          (reference_gather_data),
    .host_req             (host_req),
    .host_write           (host_write),
    .host_select          (host_select),
    .host_address         (host_address),
    .host_write_data      (host_write_data),
    .store_a_read_data    (reference_store_a_read_data),
    .store_b_read_data    (reference_store_b_read_data),
    .rz                   (reference_rz),
    .overflow             (reference_overflow),
`ifndef MULTIPLIERS_KEPT
    .scale_low_product0   (reference_scale_low_product),
    .scale_high_product0  (reference_scale_high_product),
    .z_low_product0       (reference_z_low_product),
    .z_high_product0      (reference_z_high_product),
    .rz_low_product0      (reference_rz_low_product),
    .rz_high_product0     (reference_rz_high_product),
`endif
    .phase                (reference_phase),
    .kind                 (reference_kind),
    .uses_dinv            (reference_uses_dinv),
    .writes_gathers       (reference_writes_gathers),
    .sums_rz              (reference_sums_rz),
    .pass_wait            (reference_pass_wait),
    .pass_issue           (reference_pass_issue),
    .issue_count          (reference_issue_count),
    .pass_drain           (reference_pass_drain),
    .drain_count          (reference_drain_count),
    .pass_busy            (reference_pass_busy),
    .operand_delay        (reference_operand_delay),
    .dinv_delay           (reference_dinv_delay),
    .node_valid           (reference_node_valid),
    .node_high            (reference_node_high),
    .node_pair            (reference_node_pair),
    .operand_pair_delay   (reference_operand_pair_delay),
    .read_slot            (reference_read_slot),
    .write_slot           (reference_write_slot),
    .step_m               (reference_step_m),
    .step_k               (reference_step_k),
    .shift                (reference_shift),
    .scale_round          (reference_scale_round),
    .scale_shift          (reference_scale_shift),
    .hold_a               (reference_hold_a),
    .hold_b               (reference_hold_b),
    .node_a               (reference_node_a),
    .node_v               (reference_node_v),
    .a_delay              (reference_a_delay),
    .scale_low            (reference_scale_low),
    .scale_high           (reference_scale_high),
    .scale_product        (reference_scale_product),
    .scale_rounded        (reference_scale_rounded),
    .scale_shifted        (reference_scale_shifted),
    .scaled               (reference_scaled),
    .scaled_saturated     (reference_scaled_saturated),
    .combined             (reference_combined),
    .combined_saturated   (reference_combined_saturated),
    .scaled_saturated_in  (reference_scaled_saturated_in),
    .scaled_delay_in      (reference_scaled_delay_in),
    .dinv_low             (reference_dinv_low),
    .dinv_high            (reference_dinv_high),
    .dinv_node            (reference_dinv_node),
    .z_low                (reference_z_low),
    .z_high               (reference_z_high),
    .z_shift              (reference_z_shift),
    .z_round              (reference_z_round),
    .combined_delay       (reference_combined_delay),
    .scaled_delay         (reference_scaled_delay),
    .saturated_delay      (reference_saturated_delay),
    .z_product            (reference_z_product),
    .z_shift_1            (reference_z_shift_1),
    .z_round_1            (reference_z_round_1),
    .z_rounded            (reference_z_rounded),
    .z_shift_2            (reference_z_shift_2),
    .z_shifted            (reference_z_shifted),
    .z_value              (reference_z_value),
    .z_saturated          (reference_z_saturated),
    .result               (reference_result),
    .result_saturated     (reference_result_saturated),
    .rz_low               (reference_rz_low),
    .rz_high              (reference_rz_high),
    .rz_term              (reference_rz_term),
    .result_low           (reference_result_low),
    .warm                 (reference_warm),
    .row_q_low            (reference_row_q_low),
    .row_dinv_low         (reference_row_dinv_low),
    .row_q_word           (reference_row_q_word),
    .row_dinv_word        (reference_row_dinv_word),
    .row_pair             (reference_row_pair),
    .row_q_pending        (reference_row_q_pending),
    .row_dinv_a_pending   (reference_row_dinv_a_pending),
    .row_dinv_b_pending   (reference_row_dinv_b_pending),
    .a_enable             (reference_a_enable),
    .a_write              (reference_a_write),
    .a_address            (reference_a_address),
    .a_write_data         (reference_a_write_data),
    .b_enable             (reference_b_enable),
    .b_write              (reference_b_write),
    .b_address            (reference_b_address),
    .b_write_data         (reference_b_write_data)
  );

  pcg_vector revision (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_mode            (1'b0),
    .step_start           (step_start),
    .qshift               (qshift),
    .spmv_start           (spmv_start),
    .spmv_warm            (spmv_warm),
    .pass_start           (pass_start),
    .pass_kind            (pass_kind),
    .pass_read_slot       (pass_read_slot),
    .pass_write_slot      (pass_write_slot),
    .pass_m               (pass_m),
    .pass_k               (pass_k),
    .row_valid            (row_valid),
    .row_index            (row_index),
    .row_q                (row_q),
    .row_dinv             (row_dinv),
    .b_we                 (b_we),
    .b_index              (b_index),
    .b_data               (b_data),
    .x_re                 (x_re),
    .x_index              (x_index),
    .x_data               (revision_x_data),
    .gather_we            (revision_gather_we),
    .gather_addr          (revision_gather_addr),
    .gather_data          (revision_gather_data),
    .host_req             (host_req),
    .host_write           (host_write),
    .host_select          (host_select),
    .host_address         (host_address),
    .host_write_data      (host_write_data),
    .store_a_read_data    (revision_store_a_read_data),
    .store_b_read_data    (revision_store_b_read_data),
    .rz                   (revision_rz),
    .overflow             (revision_overflow),
`ifndef MULTIPLIERS_KEPT
    .scale_low_product0   (revision_scale_low_product),
    .scale_high_product0  (revision_scale_high_product),
    .z_low_product0       (revision_z_low_product),
    .z_high_product0      (revision_z_high_product),
    .rz_low_product0      (revision_rz_low_product),
    .rz_high_product0     (revision_rz_high_product),
`endif
    .phase                (revision_phase),
    .kind                 (revision_kind),
    .uses_dinv            (revision_uses_dinv),
    .writes_gathers       (revision_writes_gathers),
    .sums_rz              (revision_sums_rz),
    .pass_wait            (revision_pass_wait),
    .pass_issue           (revision_pass_issue),
    .issue_count          (revision_issue_count),
    .pass_drain           (revision_pass_drain),
    .drain_count          (revision_drain_count),
    .pass_busy            (revision_pass_busy),
    .operand_delay        (revision_operand_delay),
    .dinv_delay           (revision_dinv_delay),
    .node_valid           (revision_node_valid),
    .node_high            (revision_node_high),
    .node_pair            (revision_node_pair),
    .operand_pair_delay   (revision_operand_pair_delay),
    .read_slot            (revision_read_slot),
    .write_slot           (revision_write_slot),
    .step_m               (revision_step_m),
    .step_k               (revision_step_k),
    .shift                (revision_shift),
    .scale_round          (revision_scale_round),
    .scale_shift          (revision_scale_shift),
    .hold_a               (revision_hold_a),
    .hold_b               (revision_hold_b),
    .node_a               (revision_node_a),
    .node_v               (revision_node_v),
    .a_delay              (revision_a_delay),
    .scale_low            (revision_scale_low),
    .scale_high           (revision_scale_high),
    .scale_product        (revision_scale_product),
    .scale_rounded        (revision_scale_rounded),
    .scale_shifted        (revision_scale_shifted),
    .scaled               (revision_scaled),
    .scaled_saturated     (revision_scaled_saturated),
    .combined             (revision_combined),
    .combined_saturated   (revision_combined_saturated),
    .scaled_saturated_in  (revision_scaled_saturated_in),
    .scaled_delay_in      (revision_scaled_delay_in),
    .dinv_low             (revision_dinv_low),
    .dinv_high            (revision_dinv_high),
    .dinv_node            (revision_dinv_node),
    .z_low                (revision_z_low),
    .z_high               (revision_z_high),
    .z_shift              (revision_z_shift),
    .z_round              (revision_z_round),
    .combined_delay       (revision_combined_delay),
    .scaled_delay         (revision_scaled_delay),
    .saturated_delay      (revision_saturated_delay),
    .z_product            (revision_z_product),
    .z_shift_1            (revision_z_shift_1),
    .z_round_1            (revision_z_round_1),
    .z_rounded            (revision_z_rounded),
    .z_shift_2            (revision_z_shift_2),
    .z_shifted            (revision_z_shifted),
    .z_value              (revision_z_value),
    .z_saturated          (revision_z_saturated),
    .result               (revision_result),
    .result_saturated     (revision_result_saturated),
    .rz_low               (revision_rz_low),
    .rz_high              (revision_rz_high),
    .rz_term              (revision_rz_term),
    .result_low           (revision_result_low),
    .warm                 (revision_warm),
    .row_q_low            (revision_row_q_low),
    .row_dinv_low         (revision_row_dinv_low),
    .row_q_word           (revision_row_q_word),
    .row_dinv_word        (revision_row_dinv_word),
    .row_pair             (revision_row_pair),
    .row_q_pending        (revision_row_q_pending),
    .row_dinv_a_pending   (revision_row_dinv_a_pending),
    .row_dinv_b_pending   (revision_row_dinv_b_pending),
    .a_enable             (revision_a_enable),
    .a_write              (revision_a_write),
    .a_address            (revision_a_address),
    .a_write_data         (revision_a_write_data),
    .b_enable             (revision_b_enable),
    .b_write              (revision_b_write),
    .b_address            (revision_b_address),
    .b_write_data         (revision_b_write_data)
  );

  // Events since reset that the environment and the invariants refer to
  logic pass_loaded = 1'b0;
  logic spmv_seen = 1'b0;
  logic row_low_seen = 1'b0;
  logic row_pair_seen = 1'b0;
  logic rz_cleared = 1'b0;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_loaded <= 1'b1;
    end
    if (spmv_start) begin
      spmv_seen <= 1'b1;
    end
    if (row_valid & ~row_index[0]) begin
      row_low_seen <= 1'b1;
    end
    if (row_valid & row_index[0]) begin
      row_pair_seen <= 1'b1;
    end
    if (reference_pass_wait & reference_sums_rz) begin
      rz_cleared <= 1'b1;
    end
  end

  // Keep to the sequencer's and the reduction's order. A pass starts only after the previous one has ended, rows
  // come only from a product, and the odd row of a pair follows an even one.
  always_comb begin
    pass_after_pass: assume (!(pass_start & reference_pass_busy));
    rows_after_product: assume (!row_valid | spmv_seen);
    odd_row_after_even: assume (!(row_valid & row_index[0]) | row_low_seen);
  end

  // Share the read data of both stores
  always_comb begin
    store_a_data_shared: assume (reference_store_a_read_data == revision_store_a_read_data);
    store_b_data_shared: assume (reference_store_b_read_data == revision_store_b_read_data);
  end

  // Products of the cut multipliers, equal wherever the operand registers are
`ifndef MULTIPLIERS_KEPT
  always_comb begin
    if ((reference_step_m == revision_step_m) & (reference_node_v == revision_node_v)) begin
      scale_low_product_congruent: assume (reference_scale_low_product == revision_scale_low_product);
      scale_high_product_congruent: assume (reference_scale_high_product == revision_scale_high_product);
    end
    if ((reference_combined == revision_combined) & (reference_dinv_node == revision_dinv_node)) begin
      z_low_product_congruent: assume (reference_z_low_product == revision_z_low_product);
      z_high_product_congruent: assume (reference_z_high_product == revision_z_high_product);
    end
    if ((reference_combined_delay[24 +: 24] == revision_combined_delay[24 +: 24])
        & (reference_z_value == revision_z_value)) begin
      rz_low_product_congruent: assume (reference_rz_low_product == revision_rz_low_product);
      rz_high_product_congruent: assume (reference_rz_high_product == revision_rz_high_product);
    end
  end
`endif

  // Pass schedule of the reference, from the issue and drain counts
  logic       pass_active;
  logic [8:0] pass_time;
  logic [2:0] expected_operand_delay;
  logic [2:0] expected_dinv_delay;
  logic [13:0] expected_node_valid;

  assign pass_active = reference_pass_issue | reference_pass_drain;
  assign pass_time = reference_pass_issue ? {1'b0, reference_issue_count} : 9'd132 + {4'd0, reference_drain_count};

  always_comb begin
    for (int delay = 0; delay < 3; delay++) begin
      expected_operand_delay[delay] = pass_active & (pass_time >= 9'(delay + 1)) & (pass_time <= 9'(delay + 127))
                                      & (pass_time[0] != 1'(delay % 2));
      expected_dinv_delay[delay] = pass_active & reference_uses_dinv & (pass_time >= 9'(delay + 6))
                                   & (pass_time <= 9'(delay + 132)) & (pass_time[0] == 1'(delay % 2));
    end
    for (int stage = 0; stage < 14; stage++) begin
      expected_node_valid[stage] = pass_active & (pass_time >= 9'(stage + 4)) & (pass_time <= 9'(stage + 131));
    end
  end

  always_comb begin
    pass_states_exclusive: assert ($onehot0({reference_pass_wait, reference_pass_issue, reference_pass_drain}));
    if (reference_pass_issue) begin
      issue_count_in_range: assert (reference_issue_count <= 8'd131);
    end
    if (reference_pass_drain) begin
      drain_count_in_range: assert (reference_drain_count <= 5'd20);
    end
    operand_delay_on_schedule: assert (reference_operand_delay == expected_operand_delay);
    dinv_delay_on_schedule: assert (reference_dinv_delay == expected_dinv_delay);
    node_valid_on_schedule: assert (reference_node_valid == expected_node_valid);
    if (reference_pass_busy) begin
      settings_loaded_in_pass: assert (pass_loaded);
    end
    if (reference_row_q_pending | reference_row_dinv_a_pending | reference_row_dinv_b_pending) begin
      pair_loaded_when_pending: assert (row_pair_seen);
    end
  end

  for (genvar stage = 0; stage < 14; stage++) begin : node_schedule
    always_comb begin
      if (reference_node_valid[stage]) begin
        assert (reference_node_high[13 - stage] == (pass_time[0] != 1'(stage % 2)));
      end
    end
  end

  // Registers of the free-running clock
  always_comb begin
    phase_equal: assert (reference_phase == revision_phase);
    kind_equal: assert (reference_kind == revision_kind);
    pass_wait_equal: assert (reference_pass_wait == revision_pass_wait);
    pass_issue_equal: assert (reference_pass_issue == revision_pass_issue);
    issue_count_equal: assert (reference_issue_count == revision_issue_count);
    pass_drain_equal: assert (reference_pass_drain == revision_pass_drain);
    drain_count_equal: assert (reference_drain_count == revision_drain_count);
    operand_delay_equal: assert (reference_operand_delay == revision_operand_delay);
    dinv_delay_equal: assert (reference_dinv_delay == revision_dinv_delay);
    node_valid_equal: assert (reference_node_valid == revision_node_valid);
    row_q_pending_equal: assert (reference_row_q_pending == revision_row_q_pending);
    row_dinv_a_pending_equal: assert (reference_row_dinv_a_pending == revision_row_dinv_a_pending);
    row_dinv_b_pending_equal: assert (reference_row_dinv_b_pending == revision_row_dinv_b_pending);
  end

  // Registers that sample the pulses' inputs, once loaded
  always_comb begin
    if (pass_loaded) begin
      read_slot_equal: assert (reference_read_slot == revision_read_slot);
      write_slot_equal: assert (reference_write_slot == revision_write_slot);
      step_m_equal: assert (reference_step_m == revision_step_m);
      step_k_equal: assert (reference_step_k == revision_step_k);
      shift_equal: assert (reference_shift == revision_shift);
    end
    if (spmv_seen) begin
      warm_equal: assert (reference_warm == revision_warm);
    end
    if (row_low_seen) begin
      row_q_low_equal: assert (reference_row_q_low == revision_row_q_low);
      row_dinv_low_equal: assert (reference_row_dinv_low == revision_row_dinv_low);
    end
    if (row_pair_seen) begin
      row_q_word_equal: assert (reference_row_q_word == revision_row_q_word);
      row_dinv_word_equal: assert (reference_row_dinv_word == revision_row_dinv_word);
      row_pair_equal: assert (reference_row_pair == revision_row_pair);
    end
    if (rz_cleared) begin
      rz_state_equal: assert (reference_rz == revision_rz);
    end
  end

  // Pass pipeline, stage by stage wherever the stage holds a node
  logic [13:0] node_valid;
  logic [13:0] node_high;
  logic        uses_dinv;
  logic        writes_gathers;
  logic        sums_rz;

  assign node_valid = reference_node_valid;
  assign uses_dinv = reference_uses_dinv;
  assign writes_gathers = reference_writes_gathers;
  assign sums_rz = reference_sums_rz;

  for (genvar stage = 0; stage < 14; stage++) begin : node_stage
    assign node_high[stage] = reference_node_high[13 - stage];

    always_comb begin
      if (node_valid[stage]) begin
        assert (reference_node_high[13 - stage] == revision_node_high[13 - stage]);
        assert (reference_node_pair[(13 - stage) * 6 +: 6] == revision_node_pair[(13 - stage) * 6 +: 6]);
      end
    end
  end

  for (genvar delay = 0; delay < 3; delay++) begin : operand_stage
    always_comb begin
      if (reference_operand_delay[delay]) begin
        assert (reference_operand_pair_delay[(2 - delay) * 6 +: 6]
                                    == revision_operand_pair_delay[(2 - delay) * 6 +: 6]);
      end
    end
  end

  for (genvar delay = 0; delay < 5; delay++) begin : operand_a_stage
    always_comb begin
      if (node_valid[delay + 1]) begin
        assert (reference_a_delay[(4 - delay) * 24 +: 24] == revision_a_delay[(4 - delay) * 24 +: 24]);
      end
    end
  end

  for (genvar delay = 0; delay < 6; delay++) begin : combined_stage
    always_comb begin
      if (node_valid[delay + 7]) begin
        assert (reference_combined_delay[(5 - delay) * 24 +: 24]
                                      == revision_combined_delay[(5 - delay) * 24 +: 24]);
        assert (reference_saturated_delay[5 - delay] == revision_saturated_delay[5 - delay]);
      end
      if (node_valid[delay + 7] & writes_gathers) begin
        assert (reference_scaled_delay[(5 - delay) * 24 +: 24]
                                    == revision_scaled_delay[(5 - delay) * 24 +: 24]);
      end
    end
  end

  always_comb begin
    if (node_valid[0] & ~node_high[0]) begin
      hold_a_equal: assert (reference_hold_a == revision_hold_a);
      hold_b_equal: assert (reference_hold_b == revision_hold_b);
    end
    if (node_valid[0]) begin
      node_a_equal: assert (reference_node_a == revision_node_a);
      node_v_equal: assert (reference_node_v == revision_node_v);
    end
    if (node_valid[1]) begin
      scale_low_equal: assert (reference_scale_low == revision_scale_low);
      scale_high_equal: assert (reference_scale_high == revision_scale_high);
    end
    if (node_valid[2]) begin
      scale_product_equal: assert (reference_scale_product == revision_scale_product);
      scale_round_equal: assert (reference_scale_round == revision_scale_round);
    end
    if (node_valid[3]) begin
      scale_rounded_equal: assert (reference_scale_rounded == revision_scale_rounded);
      scale_shift_equal: assert (reference_scale_shift == revision_scale_shift);
    end
    if (node_valid[4]) begin
      scale_shifted_equal: assert (reference_scale_shifted == revision_scale_shifted);
    end
    if (node_valid[5]) begin
      scaled_equal: assert (reference_scaled == revision_scaled);
      scaled_saturated_equal: assert (reference_scaled_saturated == revision_scaled_saturated);
    end
    if (node_valid[5] & uses_dinv) begin
      dinv_low_equal: assert (reference_dinv_low == revision_dinv_low);
      dinv_high_equal: assert (reference_dinv_high == revision_dinv_high);
    end
    if (node_valid[6]) begin
      combined_equal: assert (reference_combined == revision_combined);
      combined_saturated_equal: assert (reference_combined_saturated == revision_combined_saturated);
      scaled_saturated_in_equal: assert (reference_scaled_saturated_in == revision_scaled_saturated_in);
    end
    if (node_valid[6] & writes_gathers) begin
      scaled_delay_in_equal: assert (reference_scaled_delay_in == revision_scaled_delay_in);
    end
    if (node_valid[6] & uses_dinv) begin
      dinv_node_equal: assert (reference_dinv_node == revision_dinv_node);
    end
    if (node_valid[7] & uses_dinv) begin
      z_low_equal: assert (reference_z_low == revision_z_low);
      z_high_equal: assert (reference_z_high == revision_z_high);
      z_shift_equal: assert (reference_z_shift == revision_z_shift);
      z_round_equal: assert (reference_z_round == revision_z_round);
    end
    if (node_valid[8] & uses_dinv) begin
      z_product_equal: assert (reference_z_product == revision_z_product);
      z_shift_1_equal: assert (reference_z_shift_1 == revision_z_shift_1);
      z_round_1_equal: assert (reference_z_round_1 == revision_z_round_1);
    end
    if (node_valid[9] & uses_dinv) begin
      z_rounded_equal: assert (reference_z_rounded == revision_z_rounded);
      z_shift_2_equal: assert (reference_z_shift_2 == revision_z_shift_2);
    end
    if (node_valid[10] & uses_dinv) begin
      z_shifted_equal: assert (reference_z_shifted == revision_z_shifted);
    end
    if (node_valid[11] & uses_dinv) begin
      z_value_equal: assert (reference_z_value == revision_z_value);
      z_saturated_equal: assert (reference_z_saturated == revision_z_saturated);
    end
    if (node_valid[12]) begin
      result_equal: assert (reference_result == revision_result);
      result_saturated_equal: assert (reference_result_saturated == revision_result_saturated);
    end
    if (node_valid[12] & node_high[12]) begin
      result_low_equal: assert (reference_result_low == revision_result_low);
    end
    if (node_valid[12] & sums_rz) begin
      rz_low_equal: assert (reference_rz_low == revision_rz_low);
      rz_high_equal: assert (reference_rz_high == revision_rz_high);
    end
    if (node_valid[13] & sums_rz) begin
      rz_term_equal: assert (reference_rz_term == revision_rz_term);
    end
  end

  // Outputs, each data output where its consumer reads it
  always_comb begin
    gather_we_equal: assert (reference_gather_we == revision_gather_we);
    if (reference_gather_we) begin
      gather_addr_equal: assert (reference_gather_addr == revision_gather_addr);
      gather_data_equal: assert (reference_gather_data == revision_gather_data);
    end
    overflow_equal: assert (reference_overflow == revision_overflow);
    if (rz_cleared) begin
      rz_equal: assert (reference_rz == revision_rz);
    end
    x_data_equal: assert (reference_x_data == revision_x_data);
    store_a_read_data_equal: assert (reference_store_a_read_data == revision_store_a_read_data);
    store_b_read_data_equal: assert (reference_store_b_read_data == revision_store_b_read_data);
  end

  // Store ports
  always_comb begin
    a_enable_equal: assert (reference_a_enable == revision_a_enable);
    a_write_equal: assert (reference_a_write == revision_a_write);
    if (reference_a_enable) begin
      a_address_equal: assert (reference_a_address == revision_a_address);
    end
    if (reference_a_enable & reference_a_write) begin
      a_write_data_equal: assert (reference_a_write_data == revision_a_write_data);
    end
    b_enable_equal: assert (reference_b_enable == revision_b_enable);
    b_write_equal: assert (reference_b_write == revision_b_write);
    if (reference_b_enable) begin
      b_address_equal: assert (reference_b_address == revision_b_address);
    end
    if (reference_b_enable & reference_b_write) begin
      b_write_data_equal: assert (reference_b_write_data == revision_b_write_data);
    end
  end

endmodule
