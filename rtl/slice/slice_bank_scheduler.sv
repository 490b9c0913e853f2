// ============================================================================
// slice_bank_scheduler.sv
// Slot schedule, bank addresses and sample writes
// ============================================================================

module slice_bank_scheduler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       slice_id,
  input  logic             window_start,
  input  logic [23:0]      frame_a,
  input  logic [23:0]      frame_b,
  input  logic [17:0]      upcoming_index,
  input  logic             upcoming_full,
  input  logic [17:0]      window_index,
  input  logic             window_full,
  input  logic             window_seen,
  input  logic [9:0]       slot_whole,
  output logic             slot_first,
  output logic [2:0]       slot_pair,
  output logic [7:0]       slot_select,
  output logic [3:0]       bank_read,
  output logic [3:0]       bank_write,
  output logic [3:0][8:0]  bank_address,
  output logic [3:0][31:0] bank_write_data,
  output logic             fetch_valid,
  output logic             fetch_stream,
  output logic             fetch_from_frame,
  output logic             fetch_a_ok,
  output logic             fetch_b_ok,
  output logic             fetch_odd,
  output logic [7:0]       fetch_lap,
  output logic             fetch_a_back,
  output logic             fetch_b_back
);

  logic [2:0]  slot;
  logic        slot_busy;
  logic        slot_active;
  logic        slot_stream;
  logic [17:0] index;
  logic        full;
  logic [10:0] offset_a;
  logic [10:1] offset_b;
  logic        from_frame;
  logic        a_ok;
  logic        b_ok;
  logic        read;
  logic        write_a;
  logic        write_b;
  logic [8:0]  write_address;

  // Slot counter
  // Slot 0 is addressed in the window start cycle itself and slots 1 to 7
  // follow. Between windows the counter rests at 0 and the slot 0 address is
  // formed in every cycle, so the late window start only enables requests.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else if (window_start || slot_busy) begin
      slot <= slot + 3'd1;
    end
  end

  assign slot_busy   = (slot != 3'd0);
  assign slot_active = window_start | slot_busy;
  assign slot_first  = ~slot_busy;
  assign slot_stream = slot[2];
  assign slot_pair   = {slot_stream, slot[1:0] + slice_id};
  assign slot_select = slot_active ? (8'd1 << slot_pair) : 8'd0;

  // Sample index of the window
  assign index = slot_busy ? window_index : upcoming_index;
  assign full  = slot_busy ? window_full : upcoming_full;

  // Samples n - I and n - I - 1 within the lap
  // Bit 10 flags a sample of the previous lap. The second offset is kept
  // without its bank bit, which is the inverse of the first.
  assign offset_a = {1'b0, index[9:0]} - {1'b0, slot_whole};
  assign offset_b = 10'(({1'b0, index[9:0]} + ~{1'b0, slot_whole}) >> 1);

  // Fill check
  assign from_frame = (slot_whole == 10'd0);
  assign a_ok       = ~from_frame & (full | ~offset_a[10]);
  assign b_ok       = full | ~offset_b[10];
  assign read       = slot_active & (a_ok | b_ok);

  // Sample writes
  // Stream B writes sample n - 1 in slot 0, while the window index and
  // frame register still hold the previous window.
  assign write_a       = (slot == 3'd4);
  assign write_b       = window_start & window_seen;
  assign write_address = window_index[9:1];

  // Bank requests
  // The two samples are adjacent, so the even one always sits at
  // offset_a[9:1] and the odd one at offset_b[9:1], and no swap is needed.
  assign bank_read[0] = read & ~slot_stream;
  assign bank_read[1] = read & ~slot_stream;
  assign bank_read[2] = read & slot_stream;
  assign bank_read[3] = read & slot_stream;

  assign bank_write[0] = write_a & ~window_index[0];
  assign bank_write[1] = write_a & window_index[0];
  assign bank_write[2] = write_b & ~window_index[0];
  assign bank_write[3] = write_b & window_index[0];

  assign bank_address[0] = slot_stream ? write_address : offset_a[9:1];
  assign bank_address[1] = slot_stream ? write_address : offset_b[9:1];
  assign bank_address[2] = slot_stream ? offset_a[9:1] : write_address;
  assign bank_address[3] = slot_stream ? offset_b[9:1] : write_address;

  assign bank_write_data[0] = {window_index[17:10], frame_a};
  assign bank_write_data[1] = {window_index[17:10], frame_a};
  assign bank_write_data[2] = {window_index[17:10], frame_b};
  assign bank_write_data[3] = {window_index[17:10], frame_b};

  // Fetch control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= slot_active;
    end
  end

  always_ff @(posedge clk) begin
    fetch_stream     <= slot_stream;
    fetch_from_frame <= from_frame;
    fetch_a_ok       <= a_ok;
    fetch_b_ok       <= b_ok;
    fetch_odd        <= offset_a[0];
    fetch_lap        <= index[17:10];
    fetch_a_back     <= offset_a[10];
    fetch_b_back     <= offset_b[10];
  end

endmodule
