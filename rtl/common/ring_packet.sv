// ============================================================================
// ring_packet.sv
// Ring stage and packet byte parser of one node
// ============================================================================

module ring_packet (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_enable,
  input  logic [2:0]  node,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic        write,
  output logic [15:0] address_next,
  output logic [15:0] address,
  input  logic        read_accept,
  input  logic [63:0] read_value,
  output logic        status_taken,
  output logic [63:0] write_data,
  input  logic        write_accept
);

  localparam logic [3:0] IDLE = 4'd12;

  logic [3:0]  position;
  logic        in_packet;
  logic        hit;
  logic        address_taken;
  logic        address_high_load;
  logic        address_high_clk;
  logic        address_low_clk;
  logic        data_byte;
  logic        read_accepted;
  logic        accepted;
  logic [7:0]  address_high;
  logic [7:0]  address_low;
  logic        read_hold_load;
  logic        read_hold_clk;
  logic [63:0] read_hold;
  logic [7:0]  read_byte;
  logic [7:0]  next_data;
  logic        write_data_load;
  logic        write_data_clk;

  // Byte position
  assign in_packet = !in_frame && (position < IDLE);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= IDLE;
    end else if (in_frame) begin
      position <= 4'd1;
    end else if (position < IDLE) begin
      position <= position + 4'd1;
    end
  end

  // Header
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hit   <= 1'b0;
      write <= 1'b0;
    end else if (in_frame) begin
      hit   <= (in_data[6:4] == node);
      write <= in_data[7];
    end
  end

  // Address bytes
  // Each address byte loads only in its own byte position of a packet to
  // this node, so each one is clocked through a gate that opens in that
  // cycle alone.
  assign address_high_load = hit && in_packet && (position == 4'd1);
  assign address_taken     = hit && in_packet && (position == 4'd2);
  assign address_next      = {address_high, in_data};
  assign address           = {address_high, address_low};

  clock_gate u_address_high_gate (
    .clk         (ring_clk),
    .enable      (address_high_load),
    .test_enable (scan_enable),
    .gated_clk   (address_high_clk)
  );

  always_ff @(posedge address_high_clk) begin
    address_high <= in_data;
  end

  clock_gate u_address_low_gate (
    .clk         (ring_clk),
    .enable      (address_taken),
    .test_enable (scan_enable),
    .gated_clk   (address_low_clk)
  );

  always_ff @(posedge address_low_clk) begin
    address_low <= in_data;
  end

  // Read value taken with byte 2
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_accepted <= 1'b0;
    end else if (in_frame) begin
      read_accepted <= 1'b0;
    end else if (address_taken) begin
      read_accepted <= !write && read_accept;
    end
  end

  // The read value loads with byte 2 of a read packet to this node, so its
  // gate opens in that cycle alone.
  assign read_hold_load = address_taken && !write;

  clock_gate u_read_hold_gate (
    .clk         (ring_clk),
    .enable      (read_hold_load),
    .test_enable (scan_enable),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold <= read_value;
  end

  always_comb begin
    case (position)
      4'd3:    read_byte = read_hold[63:56];
      4'd4:    read_byte = read_hold[55:48];
      4'd5:    read_byte = read_hold[47:40];
      4'd6:    read_byte = read_hold[39:32];
      4'd7:    read_byte = read_hold[31:24];
      4'd8:    read_byte = read_hold[23:16];
      4'd9:    read_byte = read_hold[15:8];
      default: read_byte = read_hold[7:0];
    endcase
  end

  // Write data, most significant byte first
  // The shift register loads only with the eight data bytes of a write
  // packet to this node, so its gate opens in those cycles alone.
  assign data_byte       = hit && in_packet && (position >= 4'd3) && (position <= 4'd10);
  assign write_data_load = data_byte && write;

  clock_gate u_write_data_gate (
    .clk         (ring_clk),
    .enable      (write_data_load),
    .test_enable (scan_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= {write_data[55:0], in_data};
  end

  // Status byte
  assign status_taken = hit && in_packet && (position == 4'd11);
  assign accepted     = write ? write_accept : read_accepted;

  always_comb begin
    next_data = in_data;
    if (data_byte && read_accepted) begin
      next_data = read_byte;
    end
    if (status_taken) begin
      next_data = {in_data[7:2], 1'b1, in_data[0] | accepted};
    end
  end

  // Stage register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_data  <= 8'h00;
      out_frame <= 1'b0;
    end else begin
      out_data  <= next_data;
      out_frame <= in_frame;
    end
  end

endmodule
