// ============================================================================
// channel_slice.sv
// Channel slice partition top
// ============================================================================

module channel_slice #(
  parameter int PHASOR_ENTRIES = 512
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [1:0]  slice_id,
  input  logic [23:0] in_data,
  input  logic [2:0]  in_tag,
  input  logic        in_valid,
  input  logic        param_valid,
  input  logic [4:0]  param_pair,
  input  logic [63:0] param_data,
  input  logic        param_commit,
  output logic        contrib_valid,
  output logic [31:0] contrib_data,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_enable,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic               registered_rst_n;
  logic               registered_ring_rst_n;
  logic               window_start;
  logic [23:0]        frame_a;
  logic [23:0]        frame_b;
  logic [17:0]        upcoming_index;
  logic               upcoming_full;
  logic [17:0]        window_index;
  logic               window_full;
  logic               window_seen;
  logic               frame_dropped;
  logic               sample_missing;
  logic               slot_first;
  logic [2:0]         slot_pair;
  logic [7:0]         slot_select;
  logic [9:0]         slot_whole;
  logic [7:0]         slot_fraction;
  logic [15:0]        slot_phase_inc;
  logic [9:0]         slot_gain;
  logic               ramp_saturated;
  logic [3:0]         bank_read;
  logic [3:0]         bank_write;
  logic [3:0][8:0]    bank_address;
  logic [3:0][31:0]   bank_write_data;
  logic [3:0][31:0]   bank_data;
  logic               fetch_valid;
  logic               fetch_stream;
  logic               fetch_from_frame;
  logic               fetch_a_ok;
  logic               fetch_b_ok;
  logic               fetch_odd;
  logic [7:0]         fetch_lap;
  logic               fetch_a_back;
  logic               fetch_b_back;
  logic               interp_valid;
  logic signed [13:0] interp_i;
  logic signed [13:0] interp_q;
  logic               marker_error;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic               rotated_valid;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic               product_valid;
  logic signed [25:0] product_i;
  logic signed [25:0] product_q;
  logic [3:0]         status_event;
  logic [1:0]         core_slice_id;
  logic [1:0]         ring_slice_id;

  // Reset registers
  // Each reset is registered once at the port, so the slice leaves reset one
  // edge after the hub, in step with the data that the hub passes on.
  always_ff @(posedge clk) begin
    registered_rst_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    registered_ring_rst_n <= ring_rst_n;
  end

  // Slice number registers
  // slice_id is tied at the top, so one copy per clock domain is enough and
  // no logic sees the port directly.
  always_ff @(posedge clk) begin
    core_slice_id <= slice_id;
  end

  always_ff @(posedge ring_clk) begin
    ring_slice_id <= slice_id;
  end

  // Input capture
  slice_input_capture u_input_capture (
    .clk            (clk),
    .rst_n          (registered_rst_n),
    .scan_enable    (scan_enable),
    .slice_id       (core_slice_id),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_valid       (in_valid),
    .window_start   (window_start),
    .frame_a        (frame_a),
    .frame_b        (frame_b),
    .upcoming_index (upcoming_index),
    .upcoming_full  (upcoming_full),
    .window_index   (window_index),
    .window_full    (window_full),
    .window_seen    (window_seen),
    .frame_dropped  (frame_dropped),
    .sample_missing (sample_missing)
  );

  // Pair parameters
  slice_pair_registers u_pair_registers (
    .clk            (clk),
    .rst_n          (registered_rst_n),
    .scan_enable    (scan_enable),
    .slice_id       (core_slice_id),
    .param_valid    (param_valid),
    .param_pair     (param_pair),
    .param_data     (param_data),
    .param_commit   (param_commit),
    .window_start   (window_start),
    .slot_first     (slot_first),
    .slot_pair      (slot_pair),
    .slot_select    (slot_select),
    .slot_whole     (slot_whole),
    .slot_fraction  (slot_fraction),
    .slot_phase_inc (slot_phase_inc),
    .slot_gain      (slot_gain),
    .ramp_saturated (ramp_saturated)
  );

  // Bank schedule
  slice_bank_scheduler u_bank_scheduler (
    .clk              (clk),
    .rst_n            (registered_rst_n),
    .slice_id         (core_slice_id),
    .window_start     (window_start),
    .frame_a          (frame_a),
    .frame_b          (frame_b),
    .upcoming_index   (upcoming_index),
    .upcoming_full    (upcoming_full),
    .window_index     (window_index),
    .window_full      (window_full),
    .window_seen      (window_seen),
    .slot_whole       (slot_whole),
    .slot_first       (slot_first),
    .slot_pair        (slot_pair),
    .slot_select      (slot_select),
    .bank_read        (bank_read),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .fetch_valid      (fetch_valid),
    .fetch_stream     (fetch_stream),
    .fetch_from_frame (fetch_from_frame),
    .fetch_a_ok       (fetch_a_ok),
    .fetch_b_ok       (fetch_b_ok),
    .fetch_odd        (fetch_odd),
    .fetch_lap        (fetch_lap),
    .fetch_a_back     (fetch_a_back),
    .fetch_b_back     (fetch_b_back)
  );

  // Delay banks
  for (genvar b = 0; b < 4; b++) begin : bank
    slice_delay_bank u_delay_bank (
      .clk        (clk),
      .rst_n      (registered_rst_n),
      .read       (bank_read[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_data[b])
    );
  end

  // Interpolation
  slice_interpolator u_interpolator (
    .clk              (clk),
    .rst_n            (registered_rst_n),
    .slot_fraction    (slot_fraction),
    .fetch_valid      (fetch_valid),
    .fetch_stream     (fetch_stream),
    .fetch_from_frame (fetch_from_frame),
    .fetch_a_ok       (fetch_a_ok),
    .fetch_b_ok       (fetch_b_ok),
    .fetch_odd        (fetch_odd),
    .fetch_lap        (fetch_lap),
    .fetch_a_back     (fetch_a_back),
    .fetch_b_back     (fetch_b_back),
    .frame_a          (frame_a),
    .frame_b          (frame_b),
    .bank_data        (bank_data),
    .interp_valid     (interp_valid),
    .interp_i         (interp_i),
    .interp_q         (interp_q),
    .marker_error     (marker_error)
  );

  // Phasor
  slice_nco #(
    .PHASOR_ENTRIES (PHASOR_ENTRIES)
  ) u_nco (
    .clk            (clk),
    .rst_n          (registered_rst_n),
    .scan_enable    (scan_enable),
    .slot_pair      (slot_pair),
    .slot_select    (slot_select),
    .slot_phase_inc (slot_phase_inc),
    .cosine         (cosine),
    .sine           (sine)
  );

  // Rotation
  slice_rotator u_rotator (
    .clk           (clk),
    .rst_n         (registered_rst_n),
    .interp_valid  (interp_valid),
    .interp_i      (interp_i),
    .interp_q      (interp_q),
    .cosine        (cosine),
    .sine          (sine),
    .rotated_valid (rotated_valid),
    .rotated_i     (rotated_i),
    .rotated_q     (rotated_q)
  );

  // Beam gain
  slice_beam_gain u_beam_gain (
    .clk           (clk),
    .rst_n         (registered_rst_n),
    .slot_gain     (slot_gain),
    .rotated_valid (rotated_valid),
    .rotated_i     (rotated_i),
    .rotated_q     (rotated_q),
    .product_valid (product_valid),
    .product_i     (product_i),
    .product_q     (product_q)
  );

  // Contribution output
  slice_contribution u_contribution (
    .clk           (clk),
    .rst_n         (registered_rst_n),
    .product_valid (product_valid),
    .product_i     (product_i),
    .product_q     (product_q),
    .contrib_valid (contrib_valid),
    .contrib_data  (contrib_data)
  );

  // Status events
  always_ff @(posedge clk) begin
    if (!registered_rst_n) begin
      status_event <= 4'd0;
    end else begin
      status_event <= {ramp_saturated, marker_error, sample_missing, frame_dropped};
    end
  end

  // Ring node
  slice_ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (registered_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (registered_ring_rst_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .slice_id       (ring_slice_id),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .status_event   (status_event)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
