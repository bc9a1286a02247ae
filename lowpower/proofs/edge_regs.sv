// Register block miter

module edge_regs #(
  parameter bit INVARIANTS = 1,
  parameter bit COVERS = 0
) (
  input logic         clk,
  input logic         rst_n,
  input logic         access_valid,
  input logic         access_write,
  input logic [13:2]  access_address,
  input logic [31:0]  access_write_data,
  input logic [63:0]  switch_state,
  input logic         step_active,
  input logic         discard_pending,
  input logic         set_late,
  input logic         set_refused,
  input logic         set_packet_error,
  input logic         set_breakdown,
  input logic         set_overflow,
  input logic         set_model_error,
  input logic         set_unconverged,
  input logic [31:0]  step_info,
  input logic [31:0]  cycles,
  input logic [127:0] bank_read_data,
  input logic [127:0] gather_read_data,
  input logic [63:0]  store_a_read_data,
  input logic [63:0]  store_b_read_data
);

  edge_timing #(
    .WIDTH (631)
  ) u_timing (
    .clk      (clk),
    .rst_n    (rst_n),
    .stimulus ({access_valid, access_write, access_address, access_write_data, switch_state, step_active,
                discard_pending, set_late, set_refused, set_packet_error, set_breakdown, set_overflow,
                set_model_error, set_unconverged, step_info, cycles, bank_read_data, gather_read_data,
                store_a_read_data, store_b_read_data})
  );

  // Ports of both units
  logic        reference_access_done, revision_access_done;
  logic [31:0] reference_access_read_data, revision_access_read_data;
  logic        reference_access_error, revision_access_error;
  logic        reference_enable, revision_enable;
  logic        reference_model_valid, revision_model_valid;
  logic [3:0]  reference_qshift, revision_qshift;
  logic [12:0] reference_first_beat, revision_first_beat;
  logic [3:0]  reference_iter_limit, revision_iter_limit;
  logic [47:0] reference_thresh, revision_thresh;
  logic [1:0]  reference_switch_write, revision_switch_write;
  logic [31:0] reference_switch_write_data, revision_switch_write_data;
  logic        reference_host_req, revision_host_req;
  logic        reference_host_write, revision_host_write;
  logic [3:0]  reference_host_select, revision_host_select;
  logic [7:0]  reference_host_address, revision_host_address;
  logic [63:0] reference_host_write_data, revision_host_write_data;

  // State of both units, brought out for the invariants
  logic        reference_model_invalid, revision_model_invalid;
  logic [7:2]  reference_sticky, revision_sticky;
  logic        reference_unconverged, revision_unconverged;
  logic        reference_memory_busy, revision_memory_busy;
  logic [1:0]  reference_memory_wait, revision_memory_wait;
  logic [31:0] reference_low_word, revision_low_word;
  logic        reference_issue;
  logic        reference_hold_low;
  logic        reference_store_page;

  pcg_regs_reference u_reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (reference_access_done),
    .access_read_data  (reference_access_read_data),
    .access_error      (reference_access_error),
    .enable            (reference_enable),
    .model_valid       (reference_model_valid),
    .qshift            (reference_qshift),
    .first_beat        (reference_first_beat),
    .iter_limit        (reference_iter_limit),
    .thresh            (reference_thresh),
    .switch_write      (reference_switch_write),
    .switch_write_data (reference_switch_write_data),
    .switch_state      (switch_state),
    .step_active       (step_active),
    .discard_pending   (discard_pending),
    .set_late          (set_late),
    .set_refused       (set_refused),
    .set_packet_error  (set_packet_error),
    .set_breakdown     (set_breakdown),
    .set_overflow      (set_overflow),
    .set_model_error   (set_model_error),
    .set_unconverged   (set_unconverged),
    .step_info         (step_info),
    .cycles            (cycles),
    .host_req          (reference_host_req),
    .host_write        (reference_host_write),
    .host_select       (reference_host_select),
    .host_address      (reference_host_address),
    .host_write_data   (reference_host_write_data),
    .bank_read_data    (bank_read_data),
    .gather_read_data  (gather_read_data),
    .store_a_read_data (store_a_read_data),
    .store_b_read_data (store_b_read_data),
    .model_invalid     (reference_model_invalid),
    .sticky            (reference_sticky),
    .unconverged       (reference_unconverged),
    .memory_busy       (reference_memory_busy),
    .memory_wait       (reference_memory_wait),
    .low_word          (reference_low_word),
    .issue             (reference_issue),
    .hold_low          (reference_hold_low),
    .store_page        (reference_store_page)
  );

  pcg_regs u_revision (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (revision_access_done),
    .access_read_data  (revision_access_read_data),
    .access_error      (revision_access_error),
    .enable            (revision_enable),
    .model_valid       (revision_model_valid),
    .qshift            (revision_qshift),
    .first_beat        (revision_first_beat),
    .iter_limit        (revision_iter_limit),
    .thresh            (revision_thresh),
    .switch_write      (revision_switch_write),
    .switch_write_data (revision_switch_write_data),
    .switch_state      (switch_state),
    .step_active       (step_active),
    .discard_pending   (discard_pending),
    .set_late          (set_late),
    .set_refused       (set_refused),
    .set_packet_error  (set_packet_error),
    .set_breakdown     (set_breakdown),
    .set_overflow      (set_overflow),
    .set_model_error   (set_model_error),
    .set_unconverged   (set_unconverged),
    .step_info         (step_info),
    .cycles            (cycles),
    .host_req          (revision_host_req),
    .host_write        (revision_host_write),
    .host_select       (revision_host_select),
    .host_address      (revision_host_address),
    .host_write_data   (revision_host_write_data),
    .bank_read_data    (bank_read_data),
    .gather_read_data  (gather_read_data),
    .store_a_read_data (store_a_read_data),
    .store_b_read_data (store_b_read_data),
    .model_invalid     (revision_model_invalid),
    .sticky            (revision_sticky),
    .unconverged       (revision_unconverged),
    .memory_busy       (revision_memory_busy),
    .memory_wait       (revision_memory_wait),
    .low_word          (revision_low_word)
  );

  // Note the loads of the unreset host registers. The flags have no reset,
  // because neither have the registers, which both copies load at the same
  // edges. A store-page request carries low_word, which is defined only
  // after a low-half write.
  logic low_defined = 1'b0;
  logic host_defined = 1'b0;
  logic host_low_defined = 1'b0;

  always_ff @(posedge clk) begin
    if (reference_hold_low) begin
      low_defined <= 1'b1;
    end
    if (reference_issue) begin
      host_defined <= 1'b1;
      host_low_defined <= !reference_store_page | low_defined;
    end
  end

  // Compare the controls always and the data where it is read
  always_comb begin
    assert (revision_access_done == reference_access_done);
    assert (revision_access_error == reference_access_error);
    assert (revision_enable == reference_enable);
    assert (revision_model_valid == reference_model_valid);
    assert (revision_qshift == reference_qshift);
    assert (revision_first_beat == reference_first_beat);
    assert (revision_iter_limit == reference_iter_limit);
    assert (revision_thresh == reference_thresh);
    assert (revision_switch_write == reference_switch_write);
    assert (revision_switch_write_data == reference_switch_write_data);
    assert (revision_host_req == reference_host_req);
    if (reference_access_done) begin
      assert (revision_access_read_data == reference_access_read_data);
    end
    if (reference_host_req) begin
      assert (revision_host_write == reference_host_write);
      assert (revision_host_select == reference_host_select);
      assert (revision_host_address == reference_host_address);
    end
    if (reference_host_req & reference_host_write) begin
      assert (revision_host_write_data[63:32] == reference_host_write_data[63:32]);
    end
    if (reference_host_req & reference_host_write & host_low_defined) begin
      assert (revision_host_write_data[31:0] == reference_host_write_data[31:0]);
    end
  end

  // Check the invariants that close the induction
  if (INVARIANTS) begin : invariants
    always_comb begin
      assert (revision_access_read_data == reference_access_read_data);
      assert (revision_model_invalid == reference_model_invalid);
      assert (revision_sticky == reference_sticky);
      assert (revision_unconverged == reference_unconverged);
      assert (revision_memory_busy == reference_memory_busy);
      assert (revision_memory_wait == reference_memory_wait);
      if (low_defined) begin
        assert (revision_low_word == reference_low_word);
      end
      if (host_defined) begin
        assert (revision_host_write == reference_host_write);
        assert (revision_host_select == reference_host_select);
        assert (revision_host_address == reference_host_address);
        assert (revision_host_write_data[63:32] == reference_host_write_data[63:32]);
      end
      if (host_low_defined) begin
        assert (revision_host_write_data[31:0] == reference_host_write_data[31:0]);
      end
      if (reference_memory_busy | reference_host_req) begin
        assert (host_defined);
      end
    end
  end

  // Reach a store write with its low half, a captured read and a register read
  if (COVERS) begin : covers
    always_comb begin
      cover (reference_host_req & reference_host_write & reference_host_select[3] & host_low_defined);
      cover (reference_memory_busy & (reference_memory_wait == 2'd3) & reference_host_select[3]);
      cover (reference_access_done & !reference_access_error & (reference_access_read_data != 32'd0));
    end
  end

endmodule
