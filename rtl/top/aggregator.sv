// ============================================================================
// aggregator.sv
// Channel aggregation engine top level
// ============================================================================

module aggregator (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [23:0]  in_data,
  input  logic [2:0]   in_tag,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_valid,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic             core_reset_n;
  logic             ring_reset_n;
  logic [23:0]      sample_data;
  logic [2:0]       sample_tag;
  logic             sample_valid;
  logic             frame_end;
  logic             frame_drop;
  logic             param_valid;
  logic [4:0]       param_pair;
  logic [63:0]      param_data;
  logic             param_commit;
  logic [3:0]       contrib_valid;
  logic [127:0]     contrib_data;
  logic             accumulate;
  logic             first;
  logic             last;
  logic [127:0]     port_contrib;
  logic [151:0]     results;
  logic             seq_enable;
  logic [1:0]       out_shift;
  logic [15:0]      step_frames;
  logic [5:0]       seq_status;
  logic             load_aborted;
  logic             out_clipped;
  logic [3:0]       port_clipped;
  logic [1:0]       loaded;
  logic [1:0]       release_request;
  logic [1:0]       sram_read;
  logic [1:0][7:0]  sram_read_address;
  logic [1:0][7:0]  sram_address;
  logic [1:0][63:0] sram_read_data;
  logic [1:0]       sram_write;
  logic [7:0]       sram_write_address;
  logic [63:0]      sram_write_data;
  logic [4:0][7:0]  ring_data;
  logic [4:0]       ring_frame;
  logic [4:0][3:0]  scan_chain;

  // Resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // Input distribution
  hub_input u_hub_input (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .in_data      (in_data),
    .in_tag       (in_tag),
    .in_valid     (in_valid),
    .sample_data  (sample_data),
    .sample_tag   (sample_tag),
    .sample_valid (sample_valid),
    .frame_end    (frame_end),
    .frame_drop   (frame_drop)
  );

  // Slices
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[4];

  channel_slice u_slice0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .slice_id       (2'd0),
    .in_data        (sample_data),
    .in_tag         (sample_tag),
    .in_valid       (sample_valid),
    .param_valid    (param_valid),
    .param_pair     (param_pair),
    .param_data     (param_data),
    .param_commit   (param_commit),
    .contrib_valid  (contrib_valid[0]),
    .contrib_data   (contrib_data[31:0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1]),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  channel_slice u_slice1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .slice_id       (2'd1),
    .in_data        (sample_data),
    .in_tag         (sample_tag),
    .in_valid       (sample_valid),
    .param_valid    (param_valid),
    .param_pair     (param_pair),
    .param_data     (param_data),
    .param_commit   (param_commit),
    .contrib_valid  (contrib_valid[1]),
    .contrib_data   (contrib_data[63:32]),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2]),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  channel_slice u_slice2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .slice_id       (2'd2),
    .in_data        (sample_data),
    .in_tag         (sample_tag),
    .in_valid       (sample_valid),
    .param_valid    (param_valid),
    .param_pair     (param_pair),
    .param_data     (param_data),
    .param_commit   (param_commit),
    .contrib_valid  (contrib_valid[2]),
    .contrib_data   (contrib_data[95:64]),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3]),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  channel_slice u_slice3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .slice_id       (2'd3),
    .in_data        (sample_data),
    .in_tag         (sample_tag),
    .in_valid       (sample_valid),
    .param_valid    (param_valid),
    .param_pair     (param_pair),
    .param_data     (param_data),
    .param_commit   (param_commit),
    .contrib_valid  (contrib_valid[3]),
    .contrib_data   (contrib_data[127:96]),
    .ring_in_data   (ring_data[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_frame (ring_frame[4]),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  // Summing crossbar and port accumulators
  contribution_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .contrib_valid (contrib_valid),
    .contrib_data  (contrib_data),
    .accumulate    (accumulate),
    .first         (first),
    .last          (last),
    .port_contrib  (port_contrib)
  );

  port_accumulator u_accumulator0 (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .accumulate   (accumulate),
    .first        (first),
    .last         (last),
    .contribution (port_contrib[31:0]),
    .result_i     (results[37:19]),
    .result_q     (results[18:0])
  );

  port_accumulator u_accumulator1 (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .accumulate   (accumulate),
    .first        (first),
    .last         (last),
    .contribution (port_contrib[63:32]),
    .result_i     (results[75:57]),
    .result_q     (results[56:38])
  );

  port_accumulator u_accumulator2 (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .accumulate   (accumulate),
    .first        (first),
    .last         (last),
    .contribution (port_contrib[95:64]),
    .result_i     (results[113:95]),
    .result_q     (results[94:76])
  );

  port_accumulator u_accumulator3 (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .accumulate   (accumulate),
    .first        (first),
    .last         (last),
    .contribution (port_contrib[127:96]),
    .result_i     (results[151:133]),
    .result_q     (results[132:114])
  );

  // Output scaler
  output_scaler u_scaler (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable),
    .result_load (accumulate && last),
    .out_shift   (out_shift),
    .results     (results),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_clipped (out_clipped),
    .out_port_clipped (port_clipped)
  );

  // Trajectory sequencer and profile SRAMs
  trajectory_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_enable       (scan_enable),
    .frame_end         (frame_end),
    .seq_enable        (seq_enable),
    .step_frames       (step_frames),
    .loaded            (loaded),
    .release_request   (release_request),
    .seq_status        (seq_status),
    .load_aborted      (load_aborted),
    .sram_read         (sram_read),
    .sram_read_address (sram_read_address),
    .sram_address      (sram_address),
    .sram_read_data    (sram_read_data),
    .param_valid       (param_valid),
    .param_pair        (param_pair),
    .param_data        (param_data),
    .param_commit      (param_commit)
  );

  profile_sram u_profile0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_enable   (scan_enable),
    .read          (sram_read[0]),
    .read_address  (sram_read_address[0]),
    .write         (sram_write[0]),
    .write_address (sram_write_address),
    .write_data    (sram_write_data),
    .address       (sram_address[0]),
    .read_data     (sram_read_data[0])
  );

  profile_sram u_profile1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_enable   (scan_enable),
    .read          (sram_read[1]),
    .read_address  (sram_read_address[1]),
    .write         (sram_write[1]),
    .write_address (sram_write_address),
    .write_data    (sram_write_data),
    .address       (sram_address[1]),
    .read_data     (sram_read_data[1])
  );

  // Register ring
  ring_controller u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .scan_enable     (scan_enable),
    .scan_mode       (scan_mode),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .node_out_data   (ring_data[0]),
    .node_out_frame  (ring_frame[0]),
    .exit_in_data    (ring_data[4]),
    .exit_in_frame   (ring_frame[4]),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .clk             (clk),
    .rst_n           (core_reset_n),
    .seq_enable      (seq_enable),
    .out_shift       (out_shift),
    .step_frames     (step_frames),
    .seq_status      (seq_status),
    .load_aborted    (load_aborted),
    .frame_dropped   (frame_drop),
    .out_clipped     (out_clipped),
    .port_clipped    (port_clipped),
    .loaded          (loaded),
    .release_request (release_request),
    .sram_write      (sram_write),
    .sram_address    (sram_write_address),
    .sram_data       (sram_write_data)
  );

endmodule
