// Row reduction miter

module reduce_miter #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                step_start,
  input  logic                spmv_start,
  input  logic                spmv_warm,
  input  logic [3:0]          qshift,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [42*LANES-1:0] lane_product,
  input  logic [18*LANES-1:0] lane_coef,
  input  logic [24*LANES-1:0] lane_value,
  input  logic [7*LANES-1:0]  lane_column,
  input  logic [LANES-1:0]    lane_row_end
);

  // Release 1.2 and the low-power revision on the same inputs
  logic        reference_row_valid;
  logic [6:0]  reference_row_index;
  logic [23:0] reference_row_q;
  logic [22:0] reference_row_dinv;
  logic [47:0] reference_pq;
  logic        reference_model_error;
  logic        reference_overflow;

  logic        revision_row_valid;
  logic [6:0]  revision_row_index;
  logic [23:0] revision_row_q;
  logic [22:0] revision_row_dinv;
  logic [47:0] revision_pq;
  logic        revision_model_error;
  logic        revision_overflow;

  pcg_reduce_reference reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .step_start   (step_start),
    .spmv_start   (spmv_start),
    .spmv_warm    (spmv_warm),
    .qshift       (qshift),
    .lane_valid   (lane_valid),
    .lane_product (lane_product),
    .lane_coef    (lane_coef),
    .lane_value   (lane_value),
    .lane_column  (lane_column),
    .lane_row_end (lane_row_end),
    .row_valid    (reference_row_valid),
    .row_index    (reference_row_index),
    .row_q        (reference_row_q),
    .row_dinv     (reference_row_dinv),
    .pq           (reference_pq),
    .model_error  (reference_model_error),
    .overflow     (reference_overflow)
  );

  // Hold scan_mode at 0, the functional mode
  pcg_reduce_revision revision (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .step_start   (step_start),
    .spmv_start   (spmv_start),
    .spmv_warm    (spmv_warm),
    .qshift       (qshift),
    .lane_valid   (lane_valid),
    .lane_product (lane_product),
    .lane_coef    (lane_coef),
    .lane_value   (lane_value),
    .lane_column  (lane_column),
    .lane_row_end (lane_row_end),
    .row_valid    (revision_row_valid),
    .row_index    (revision_row_index),
    .row_q        (revision_row_q),
    .row_dinv     (revision_row_dinv),
    .pq           (revision_pq),
    .model_error  (revision_model_error),
    .overflow     (revision_overflow)
  );

  // Toggle the clock every solver step, and change the inputs only just after a rising edge
  always @($global_clock) begin
    assume (clk != $past(clk));
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(step_start));
      assume ($stable(spmv_start));
      assume ($stable(spmv_warm));
      assume ($stable(qshift));
      assume ($stable(lane_valid));
      assume ($stable(lane_product));
      assume ($stable(lane_coef));
      assume ($stable(lane_value));
      assume ($stable(lane_column));
      assume ($stable(lane_row_end));
    end
  end

  // Start in reset
  initial assume (!rst_n);

  // Track the first product since reset and the kind of the current one
  logic product_seen;
  logic product_warm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_seen <= 1'b0;
      product_warm <= 1'b0;
    end else if (spmv_start) begin
      product_seen <= 1'b1;
      product_warm <= spmv_warm;
    end
  end

  // The lanes deliver slots only after spmv_start. The registers of the open row have no reset and
  // are first loaded by the first slot of a product, so without this the two copies could close a
  // row against different power-up values.
  always_comb begin
    if (!product_seen && !spmv_start) begin
      assume (lane_valid == '0);
    end
  end

  // Compare the outputs
  always_comb begin
    assert (revision_row_valid == reference_row_valid);
    assert (revision_model_error == reference_model_error);
    assert (revision_overflow == reference_overflow);
    if (reference_row_valid) begin
      assert (revision_row_index == reference_row_index);
      assert (revision_row_q == reference_row_q);
    end
    if (reference_row_valid && product_warm) begin
      assert (revision_row_dinv == reference_row_dinv);
    end
    if (product_seen) begin
      assert (revision_pq == reference_pq);
    end
  end

  // Internal state of both copies, driven by the proof script after flattening. Bits of each valid
  // vector: in, tree, accumulate, closed, row pipeline 0 to 5, pq low, pq term.
  logic [11:0]  reference_valid,        revision_valid;
  logic [18:0]  reference_count,        revision_count;
  logic [52:0]  reference_setting,      revision_setting;
  logic [48:0]  reference_open,         revision_open;
  logic         reference_first,        revision_first;
  logic [367:0] reference_in_stage,     revision_in_stage;
  logic [221:0] reference_tree_stage,   revision_tree_stage;
  logic [137:0] reference_sum_stage,    revision_sum_stage;
  logic [97:0]  reference_closed_stage, revision_closed_stage;
  logic [102:0] reference_row_stage_0,  revision_row_stage_0;
  logic [101:0] reference_row_stage_1,  revision_row_stage_1;
  logic [86:0]  reference_row_stage_2,  revision_row_stage_2;
  logic [93:0]  reference_row_stage_3,  revision_row_stage_3;
  logic [94:0]  reference_row_stage_4,  revision_row_stage_4;
  logic [78:0]  reference_row_stage_5,  revision_row_stage_5;
  logic [72:0]  reference_pq_low_stage, revision_pq_low_stage;
  logic [47:0]  reference_pq_term_stage, revision_pq_term_stage;
  logic         revision_row_clock,     revision_pq_clock;

  // Assert equal state where both copies hold it
  always_comb begin
    assert (revision_valid == reference_valid);
    assert (revision_count == reference_count);
    assert (revision_first == reference_first);
    if (!product_seen) begin
      assert (reference_valid == '0);
    end
    if (product_seen) begin
      assert (revision_setting == reference_setting);
    end
    if (product_seen && !reference_first) begin
      assert (revision_open == reference_open);
    end
    if (reference_valid[0]) begin
      assert (revision_in_stage == reference_in_stage);
    end
    if (reference_valid[1]) begin
      assert (revision_tree_stage == reference_tree_stage);
    end
    if (reference_valid[2]) begin
      assert (revision_sum_stage == reference_sum_stage);
    end
    if (reference_valid[3]) begin
      assert (revision_closed_stage == reference_closed_stage);
    end
    if (reference_valid[4]) begin
      assert (revision_row_stage_0 == reference_row_stage_0);
    end
    if (reference_valid[5]) begin
      assert (revision_row_stage_1 == reference_row_stage_1);
    end
    if (reference_valid[6]) begin
      assert (revision_row_stage_2 == reference_row_stage_2);
    end
    if (reference_valid[7]) begin
      assert (revision_row_stage_3 == reference_row_stage_3);
    end
    if (reference_valid[8]) begin
      assert (revision_row_stage_4 == reference_row_stage_4);
    end
    if (reference_valid[9]) begin
      assert (revision_row_stage_5 == reference_row_stage_5);
    end
    if (reference_valid[10]) begin
      assert (revision_pq_low_stage == reference_pq_low_stage);
    end
    if (reference_valid[11]) begin
      assert (revision_pq_term_stage == reference_pq_term_stage);
    end
  end

  // Give the solver the multipliers' function. Each product register captures the product of its
  // stage's operands, so equal operands before a capturing edge give equal products after it. This
  // follows from the netlist of each copy and constrains no trace, but the solver cannot find it
  // through the bit-level multipliers. The slices are recip_ny and recip_y, the top fields of their
  // stages.
  always @($global_clock) begin
    if ($rose(revision_pq_clock) && $past(revision_row_stage_2 == reference_row_stage_2)) begin
      assume (revision_pq_low_stage == reference_pq_low_stage);
    end
    if ($rose(revision_row_clock) && $past(revision_row_stage_2 == reference_row_stage_2)) begin
      assume (revision_row_stage_3[93:69] == reference_row_stage_3[93:69]);
    end
    if ($rose(revision_row_clock) && $past(revision_row_stage_4 == reference_row_stage_4)) begin
      assume (revision_row_stage_5[78:61] == reference_row_stage_5[78:61]);
    end
  end

endmodule
