// Output unit miter

module edge_output #(
  parameter bit INVARIANTS = 1,
  parameter bit COVERS = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        output_start,
  input logic [63:0] x_data,
  input logic        m_axis_tready
);

  localparam int DEPTH = 6;

  edge_timing #(
    .WIDTH (66)
  ) u_timing (
    .clk      (clk),
    .rst_n    (rst_n),
    .stimulus ({output_start, x_data, m_axis_tready})
  );

  // Ports of both units
  logic        reference_last_accepted, revision_last_accepted;
  logic        reference_read_done, revision_read_done;
  logic        reference_x_re, revision_x_re;
  logic [5:0]  reference_x_index, revision_x_index;
  logic [63:0] reference_m_axis_tdata, revision_m_axis_tdata;
  logic        reference_m_axis_tvalid, revision_m_axis_tvalid;
  logic        reference_m_axis_tlast, revision_m_axis_tlast;

  // State of both units, brought out for the invariants
  logic [2:0]  reference_write_pointer, revision_write_pointer;
  logic [2:0]  reference_read_pointer, revision_read_pointer;
  logic [2:0]  reference_fill, revision_fill;
  logic        reference_take_seen, revision_take_seen;
  logic [6:0]  reference_loaded, revision_loaded;
  logic        reference_waiting, revision_waiting;
  logic [2:0]  reference_wait_count, revision_wait_count;
  logic        reference_released, revision_released;
  logic        reference_reading, revision_reading;
  logic [2:0]  reference_in_flight, revision_in_flight;
  logic [47:0] reference_beat, revision_beat;
  logic [47:0] reference_buffer [DEPTH];
  logic [47:0] revision_buffer [DEPTH];

  pcg_output_reference u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .output_start  (output_start),
    .last_accepted (reference_last_accepted),
    .read_done     (reference_read_done),
    .x_re          (reference_x_re),
    .x_index       (reference_x_index),
    .x_data        (x_data),
    .m_axis_tdata  (reference_m_axis_tdata),
    .m_axis_tvalid (reference_m_axis_tvalid),
    .m_axis_tlast  (reference_m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .write_pointer (reference_write_pointer),
    .read_pointer  (reference_read_pointer),
    .fill          (reference_fill),
    .take_seen     (reference_take_seen),
    .loaded        (reference_loaded),
    .waiting       (reference_waiting),
    .wait_count    (reference_wait_count),
    .released      (reference_released),
    .reading       (reference_reading),
    .in_flight     (reference_in_flight),
    .beat          (reference_beat),
    .\buffer[0]    (reference_buffer[0]),
    .\buffer[1]    (reference_buffer[1]),
    .\buffer[2]    (reference_buffer[2]),
    .\buffer[3]    (reference_buffer[3]),
    .\buffer[4]    (reference_buffer[4]),
    .\buffer[5]    (reference_buffer[5])
  );

  pcg_output u_revision (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .output_start  (output_start),
    .last_accepted (revision_last_accepted),
    .read_done     (revision_read_done),
    .x_re          (revision_x_re),
    .x_index       (revision_x_index),
    .x_data        (x_data),
    .m_axis_tdata  (revision_m_axis_tdata),
    .m_axis_tvalid (revision_m_axis_tvalid),
    .m_axis_tlast  (revision_m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .write_pointer (revision_write_pointer),
    .read_pointer  (revision_read_pointer),
    .fill          (revision_fill),
    .take_seen     (revision_take_seen),
    .loaded        (revision_loaded),
    .waiting       (revision_waiting),
    .wait_count    (revision_wait_count),
    .released      (revision_released),
    .reading       (revision_reading),
    .in_flight     (revision_in_flight),
    .beat          (revision_beat),
    .\buffer[0]    (revision_buffer[0]),
    .\buffer[1]    (revision_buffer[1]),
    .\buffer[2]    (revision_buffer[2]),
    .\buffer[3]    (revision_buffer[3]),
    .\buffer[4]    (revision_buffer[4]),
    .\buffer[5]    (revision_buffer[5])
  );

  // Compare the controls always and the data where it is read
  always_comb begin
    assert (revision_last_accepted == reference_last_accepted);
    assert (revision_read_done == reference_read_done);
    assert (revision_x_re == reference_x_re);
    assert (revision_m_axis_tvalid == reference_m_axis_tvalid);
    assert (revision_m_axis_tlast == reference_m_axis_tlast);
    if (reference_x_re) begin
      assert (revision_x_index == reference_x_index);
    end
    if (reference_m_axis_tvalid) begin
      assert (revision_m_axis_tdata == reference_m_axis_tdata);
    end
  end

  // Count the words written since reset, up to a full buffer
  logic [2:0] arrivals;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrivals <= 3'd0;
    end else if (reference_in_flight[2] & (arrivals != 3'(DEPTH))) begin
      arrivals <= arrivals + 3'd1;
    end
  end

  // Check the invariants that close the induction. Until the buffer has been
  // filled once, the words written are the entries below arrivals, and the
  // pointers and the fill count stay within them.
  if (INVARIANTS) begin : invariants
    always_comb begin
      assert (revision_x_index == reference_x_index);
      assert (revision_write_pointer == reference_write_pointer);
      assert (revision_read_pointer == reference_read_pointer);
      assert (revision_fill == reference_fill);
      assert (revision_take_seen == reference_take_seen);
      assert (revision_loaded == reference_loaded);
      assert (revision_waiting == reference_waiting);
      assert (revision_wait_count == reference_wait_count);
      assert (revision_released == reference_released);
      assert (revision_reading == reference_reading);
      assert (revision_in_flight == reference_in_flight);
      if (reference_m_axis_tvalid) begin
        assert (revision_beat == reference_beat);
      end
      assert (arrivals <= 3'(DEPTH));
      if (arrivals != 3'(DEPTH)) begin
        assert (reference_write_pointer == arrivals);
        assert (4'(reference_read_pointer) + 4'(reference_fill) == 4'(arrivals));
        assert (!reference_take_seen | (reference_fill != 3'd0));
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (3'(entry) < arrivals) begin
          assert (revision_buffer[entry] == reference_buffer[entry]);
        end
      end
    end
  end

  // Reach a stream beat and a full buffer
  if (COVERS) begin : covers
    always_comb begin
      cover (reference_m_axis_tvalid & m_axis_tready);
      cover (reference_m_axis_tvalid & m_axis_tready & (arrivals == 3'(DEPTH)));
    end
  end

endmodule
