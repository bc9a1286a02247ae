// Input unit miter

module edge_input #(
  parameter bit INVARIANTS = 1,
  parameter bit COVERS = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        step_strobe,
  input logic [63:0] s_axis_tdata,
  input logic        s_axis_tvalid,
  input logic        s_axis_tlast,
  input logic        step_accept,
  input logic        input_close,
  input logic        input_deadline,
  input logic        walk_end,
  input logic        read_done,
  input logic [1:0]  switch_write,
  input logic [31:0] switch_write_data
);

  localparam logic [1:0] STEP = 2'd1;

  edge_timing #(
    .WIDTH (105)
  ) u_timing (
    .clk      (clk),
    .rst_n    (rst_n),
    .stimulus ({step_strobe, s_axis_tdata, s_axis_tvalid, s_axis_tlast, step_accept, input_close,
                input_deadline, walk_end, read_done, switch_write, switch_write_data})
  );

  // Ports of both units
  logic        reference_s_axis_tready, revision_s_axis_tready;
  logic        reference_strobe, revision_strobe;
  logic        reference_packet_good, revision_packet_good;
  logic        reference_packet_bad, revision_packet_bad;
  logic        reference_packet_late, revision_packet_late;
  logic        reference_b_we, revision_b_we;
  logic [5:0]  reference_b_index, revision_b_index;
  logic [63:0] reference_b_data, revision_b_data;
  logic        reference_patch_start, revision_patch_start;
  logic [63:0] reference_patch_changed, revision_patch_changed;
  logic [63:0] reference_patch_state, revision_patch_state;
  logic [63:0] reference_switch_state, revision_switch_state;
  logic        reference_discard_pending, revision_discard_pending;

  // State of both units, brought out for the invariants
  logic        reference_strobe_sample, revision_strobe_sample;
  logic        reference_strobe_previous, revision_strobe_previous;
  logic        reference_resync, revision_resync;
  logic        reference_in_packet, revision_in_packet;
  logic [1:0]  reference_role, revision_role;
  logic [6:0]  reference_beat_index, revision_beat_index;
  logic        reference_due, revision_due;
  logic [7:0]  reference_ahead, revision_ahead;
  logic [7:0]  reference_discard_count, revision_discard_count;
  logic        reference_drop_seen, revision_drop_seen;
  logic        reference_detached, revision_detached;
  logic        reference_tail, revision_tail;
  logic        reference_tail_beat, revision_tail_beat;
  logic        reference_taken_ahead, revision_taken_ahead;
  logic        reference_hold, revision_hold;
  logic        reference_state_load, revision_state_load;
  logic        reference_reopen_state, revision_reopen_state;
  logic [63:0] reference_new_state, revision_new_state;

  pcg_input_reference u_reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .step_strobe       (step_strobe),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (reference_s_axis_tready),
    .strobe            (reference_strobe),
    .step_accept       (step_accept),
    .input_close       (input_close),
    .input_deadline    (input_deadline),
    .walk_end          (walk_end),
    .packet_good       (reference_packet_good),
    .packet_bad        (reference_packet_bad),
    .packet_late       (reference_packet_late),
    .read_done         (read_done),
    .b_we              (reference_b_we),
    .b_index           (reference_b_index),
    .b_data            (reference_b_data),
    .patch_start       (reference_patch_start),
    .patch_changed     (reference_patch_changed),
    .patch_state       (reference_patch_state),
    .switch_write      (switch_write),
    .switch_write_data (switch_write_data),
    .switch_state      (reference_switch_state),
    .discard_pending   (reference_discard_pending),
    .strobe_sample     (reference_strobe_sample),
    .strobe_previous   (reference_strobe_previous),
    .resync            (reference_resync),
    .in_packet         (reference_in_packet),
    .role              (reference_role),
    .beat_index        (reference_beat_index),
    .due               (reference_due),
    .ahead             (reference_ahead),
    .discard_count     (reference_discard_count),
    .drop_seen         (reference_drop_seen),
    .detached          (reference_detached),
    .tail              (reference_tail),
    .tail_beat         (reference_tail_beat),
    .taken_ahead       (reference_taken_ahead),
    .hold              (reference_hold),
    .state_load        (reference_state_load),
    .reopen_state      (reference_reopen_state),
    .new_state         (reference_new_state)
  );

  pcg_input u_revision (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .step_strobe       (step_strobe),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (revision_s_axis_tready),
    .strobe            (revision_strobe),
    .step_accept       (step_accept),
    .input_close       (input_close),
    .input_deadline    (input_deadline),
    .walk_end          (walk_end),
    .packet_good       (revision_packet_good),
    .packet_bad        (revision_packet_bad),
    .packet_late       (revision_packet_late),
    .read_done         (read_done),
    .b_we              (revision_b_we),
    .b_index           (revision_b_index),
    .b_data            (revision_b_data),
    .patch_start       (revision_patch_start),
    .patch_changed     (revision_patch_changed),
    .patch_state       (revision_patch_state),
    .switch_write      (switch_write),
    .switch_write_data (switch_write_data),
    .switch_state      (revision_switch_state),
    .discard_pending   (revision_discard_pending),
    .strobe_sample     (revision_strobe_sample),
    .strobe_previous   (revision_strobe_previous),
    .resync            (revision_resync),
    .in_packet         (revision_in_packet),
    .role              (revision_role),
    .beat_index        (revision_beat_index),
    .due               (revision_due),
    .ahead             (revision_ahead),
    .discard_count     (revision_discard_count),
    .drop_seen         (revision_drop_seen),
    .detached          (revision_detached),
    .tail              (revision_tail),
    .tail_beat         (revision_tail_beat),
    .taken_ahead       (revision_taken_ahead),
    .hold              (revision_hold),
    .state_load        (revision_state_load),
    .reopen_state      (revision_reopen_state),
    .new_state         (revision_new_state)
  );

  // Track the patch walk from the good packet to its end
  logic walk_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_open <= 1'b0;
    end else if (reference_packet_good) begin
      walk_open <= 1'b1;
    end else if (walk_end) begin
      walk_open <= 1'b0;
    end
  end

  // Assume that the sequencer ends only a walk that it has started, as it
  // raises walk_end in its patch state alone. Without this an early walk_end
  // copies the unloaded new_state, which differs between the copies.
  always_comb begin
    if (walk_end) begin
      assume (walk_open);
    end
  end

  // Compare the controls always and the data where it is read
  always_comb begin
    assert (revision_s_axis_tready == reference_s_axis_tready);
    assert (revision_strobe == reference_strobe);
    assert (revision_packet_good == reference_packet_good);
    assert (revision_packet_bad == reference_packet_bad);
    assert (revision_packet_late == reference_packet_late);
    assert (revision_b_we == reference_b_we);
    assert (revision_patch_start == reference_patch_start);
    assert (revision_switch_state == reference_switch_state);
    assert (revision_discard_pending == reference_discard_pending);
    if (reference_b_we) begin
      assert (revision_b_index == reference_b_index);
      assert (revision_b_data == reference_b_data);
    end
    if (reference_patch_start | walk_open) begin
      assert (revision_patch_changed == reference_patch_changed);
      assert (revision_patch_state == reference_patch_state);
    end
  end

  // Note a loaded switch state. The flag has no reset, because neither has
  // new_state, which both copies load at the same edges.
  logic state_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (reference_state_load | reference_reopen_state) begin
      state_loaded <= 1'b1;
    end
  end

  // Check the invariants that close the induction
  if (INVARIANTS) begin : invariants
    always_comb begin
      assert (revision_strobe_sample == reference_strobe_sample);
      assert (revision_strobe_previous == reference_strobe_previous);
      assert (revision_resync == reference_resync);
      assert (revision_in_packet == reference_in_packet);
      assert (revision_role == reference_role);
      assert (revision_beat_index == reference_beat_index);
      assert (revision_due == reference_due);
      assert (revision_ahead == reference_ahead);
      assert (revision_discard_count == reference_discard_count);
      assert (revision_drop_seen == reference_drop_seen);
      assert (revision_detached == reference_detached);
      assert (revision_tail == reference_tail);
      assert (revision_tail_beat == reference_tail_beat);
      assert (revision_taken_ahead == reference_taken_ahead);
      assert (revision_hold == reference_hold);
      assert (revision_state_load == reference_state_load);
      assert (revision_reopen_state == reference_reopen_state);
      if (reference_state_load | (reference_tail_beat & reference_tail & reference_in_packet)) begin
        assert (revision_b_data == reference_b_data);
      end
      if (state_loaded) begin
        assert (revision_new_state == reference_new_state);
      end
      if (reference_in_packet & (reference_role == STEP)) begin
        assert (state_loaded | reference_state_load | reference_reopen_state);
      end
      if (reference_packet_good | walk_open) begin
        assert (state_loaded);
      end
    end
  end

  // Reach a b write after a switch-state load, a late packet and a discard.
  // A walk needs a packet of 65 beats, past the depth that a cover reaches
  // in reasonable time.
  if (COVERS) begin : covers
    always_comb begin
      cover (reference_b_we);
      cover (state_loaded & reference_b_we);
      cover (reference_packet_late);
      cover (reference_discard_pending & reference_s_axis_tready);
    end
  end

endmodule
