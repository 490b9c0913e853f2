// ============================================================================
// slice_ring_node.sv
// Slice ring node with ID and STATUS
// ============================================================================

module slice_ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_enable,
  input  logic       scan_mode,
  input  logic [1:0] slice_id,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  input  logic [3:0] status_event
);

  localparam logic [15:0] ID_ADDRESS     = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;

  logic [2:0]  node;
  logic        write;
  logic [15:0] address_next;
  logic [15:0] address;
  logic        read_accept;
  logic [63:0] read_value;
  logic        status_taken;
  logic [63:0] write_data;
  logic        write_accept;
  logic        core_ready;
  logic        crossing_idle;
  logic        clear_request;
  logic        clear_strobe;
  logic [3:0]  clear_word;
  logic [3:0]  clear_bits;
  logic [3:0]  status;
  logic [3:0]  mirror;
  logic        mirror_valid;

  assign node = {1'b0, slice_id} + 3'd1;

  ring_packet u_packet (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_enable   (scan_enable),
    .node          (node),
    .in_data       (ring_in_data),
    .in_frame      (ring_in_frame),
    .out_data      (ring_out_data),
    .out_frame     (ring_out_frame),
    .write         (write),
    .address_next  (address_next),
    .address       (address),
    .read_accept   (read_accept),
    .read_value    (read_value),
    .status_taken  (status_taken),
    .write_data    (write_data),
    .write_accept  (write_accept)
  );

  // Core state seen from the ring, cleared with the core reset
  reset_bridge u_core_ready (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .source_rst_n (rst_n),
    .scan_mode    (scan_mode),
    .ready        (core_ready)
  );

  // Reads
  always_comb begin
    read_accept = 1'b0;
    read_value  = {32'h0000_0000, 16'h534C, 14'h0000, slice_id};
    if (address_next == ID_ADDRESS) begin
      read_accept = 1'b1;
    end else if (address_next == STATUS_ADDRESS) begin
      read_accept = core_ready && mirror_valid;
      read_value  = {60'h0, mirror};
    end
  end

  // Writes, ID ignored
  assign clear_request = status_taken && write && (address == STATUS_ADDRESS) && core_ready && crossing_idle;
  assign write_accept  = (address == ID_ADDRESS)
                      || ((address == STATUS_ADDRESS) && core_ready && crossing_idle);

  write_crossing #(
    .WIDTH (4)
  ) u_write_crossing (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_enable  (scan_enable),
    .core_ready   (core_ready),
    .request      (clear_request),
    .request_word (write_data[3:0]),
    .idle         (crossing_idle),
    .clk          (clk),
    .rst_n        (rst_n),
    .strobe       (clear_strobe),
    .word         (clear_word)
  );

  // STATUS, an event in the clearing cycle wins
  assign clear_bits = clear_word & {4{clear_strobe}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 4'h0;
    end else begin
      status <= (status & ~clear_bits) | status_event;
    end
  end

  status_crossing #(
    .WIDTH (4)
  ) u_status_crossing (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .status      (status),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .core_ready  (core_ready),
    .mirror      (mirror),
    .valid       (mirror_valid)
  );

endmodule
