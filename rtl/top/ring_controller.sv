// ============================================================================
// ring_controller.sv
// Ring entry node, top registers and ring exit
// ============================================================================

module ring_controller (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_enable,
  input  logic        scan_mode,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  node_out_data,
  output logic        node_out_frame,
  input  logic [7:0]  exit_in_data,
  input  logic        exit_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        clk,
  input  logic        rst_n,
  output logic        seq_enable,
  output logic [1:0]  out_shift,
  output logic [15:0] step_frames,
  input  logic [5:0]  seq_status,
  input  logic        load_aborted,
  input  logic        frame_dropped,
  input  logic        out_clipped,
  input  logic [3:0]  port_clipped,
  output logic [1:0]  loaded,
  input  logic [1:0]  release_request,
  output logic [1:0]  sram_write,
  output logic [7:0]  sram_address,
  output logic [63:0] sram_data
);

  localparam logic [15:0] ID_ADDRESS             = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS        = 16'h0001;
  localparam logic [15:0] STEP_FRAMES_ADDRESS    = 16'h0002;
  localparam logic [15:0] PROFILE_LOADED_ADDRESS = 16'h0003;
  localparam logic [15:0] SEQ_STATUS_ADDRESS     = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS         = 16'h0005;
  localparam logic [7:0]  PROFILE0_PAGE          = 8'h01;
  localparam logic [7:0]  PROFILE1_PAGE          = 8'h02;
  localparam logic [63:0] ID_VALUE               = 64'h0000_0000_4341_4531;

  logic        write;
  logic [15:0] address_next;
  logic [15:0] address;
  logic        read_accept;
  logic [63:0] read_value;
  logic        status_taken;
  logic [63:0] write_data;
  logic        write_accept;
  logic        core_ready;
  logic        mirror_ready;
  logic [31:0] mirror;
  logic        mirror_valid;
  logic        crossing_idle;
  logic        core_register;
  logic [1:0]  profile_target;
  logic        core_write_ready;
  logic [1:0]  set_bits;
  logic        set_allowed;
  logic [1:0]  flag_set;
  logic [1:0]  loaded_flags;
  logic [1:0]  release_pending;
  logic        crossing_request;
  logic        strobe;
  logic [73:0] word;
  logic [9:0]  word_address;
  logic [63:0] word_data;
  logic        register_write;
  logic        step_frames_write;
  logic        step_frames_clk;
  logic [6:0]  status_clear;
  logic [6:0]  status;

  ring_packet u_packet (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_enable   (scan_enable),
    .node          (3'd0),
    .in_data       (ring_in_data),
    .in_frame      (ring_in_frame),
    .out_data      (node_out_data),
    .out_frame     (node_out_frame),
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

  cdc_sync #(
    .WIDTH (2)
  ) u_release_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (release_request),
    .q     (release_pending)
  );

  assign mirror_ready = core_ready && mirror_valid;

  // Reads
  always_comb begin
    read_accept = 1'b0;
    read_value  = ID_VALUE;
    case (address_next)
      ID_ADDRESS: begin
        read_accept = 1'b1;
      end
      CONTROL_ADDRESS: begin
        read_accept = mirror_ready;
        read_value  = {61'h0, mirror[2:0]};
      end
      STEP_FRAMES_ADDRESS: begin
        read_accept = mirror_ready;
        read_value  = {48'h0, mirror[18:3]};
      end
      PROFILE_LOADED_ADDRESS: begin
        read_accept = 1'b1;
        read_value  = {60'h0, release_pending, loaded_flags};
      end
      SEQ_STATUS_ADDRESS: begin
        read_accept = mirror_ready;
        read_value  = {58'h0, mirror[24:19]};
      end
      STATUS_ADDRESS: begin
        read_accept = mirror_ready;
        read_value  = {57'h0, mirror[31:25]};
      end
      default: begin
        read_accept = 1'b0;
      end
    endcase
  end

  // Writes, decided with the status byte
  assign core_register     = (address == CONTROL_ADDRESS)
                          || (address == STEP_FRAMES_ADDRESS)
                          || (address == SEQ_STATUS_ADDRESS)
                          || (address == STATUS_ADDRESS);
  assign profile_target[0] = (address[15:8] == PROFILE0_PAGE);
  assign profile_target[1] = (address[15:8] == PROFILE1_PAGE);
  assign core_write_ready  = core_ready && crossing_idle;
  assign set_bits          = write_data[1:0];
  assign set_allowed       = (set_bits == 2'b00) || (crossing_idle && ((set_bits & release_pending) == 2'b00));

  always_comb begin
    write_accept = 1'b0;
    if (address == ID_ADDRESS) begin
      write_accept = 1'b1;
    end else if (address == PROFILE_LOADED_ADDRESS) begin
      write_accept = set_allowed;
    end else if (core_register) begin
      write_accept = core_write_ready;
    end else if (profile_target[0]) begin
      write_accept = core_write_ready && !loaded_flags[0];
    end else if (profile_target[1]) begin
      write_accept = core_write_ready && !loaded_flags[1];
    end
  end

  assign crossing_request = status_taken && write && write_accept && (core_register || (|profile_target));
  assign flag_set         = (status_taken && write && (address == PROFILE_LOADED_ADDRESS) && set_allowed) ? set_bits : 2'b00;

  // Loaded flags, cleared by a release request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      loaded_flags <= 2'b00;
    end else begin
      loaded_flags <= (loaded_flags | flag_set) & ~release_pending;
    end
  end

  cdc_sync #(
    .WIDTH (2)
  ) u_loaded_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (loaded_flags),
    .q     (loaded)
  );

  // Ring to core writes
  write_crossing #(
    .WIDTH (74)
  ) u_write_crossing (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_enable  (scan_enable),
    .core_ready   (core_ready),
    .request      (crossing_request),
    .request_word ({address[9:0], write_data}),
    .idle         (crossing_idle),
    .clk          (clk),
    .rst_n        (rst_n),
    .strobe       (strobe),
    .word         (word)
  );

  assign word_address   = word[73:64];
  assign word_data      = word[63:0];
  assign register_write = strobe && (word_address[9:8] == 2'b00);
  assign sram_write[0]  = strobe && (word_address[9:8] == PROFILE0_PAGE[1:0]);
  assign sram_write[1]  = strobe && (word_address[9:8] == PROFILE1_PAGE[1:0]);
  assign sram_address   = word_address[7:0];
  assign sram_data      = word_data;

  // Core registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_enable <= 1'b0;
      out_shift  <= 2'd0;
    end else if (register_write && (word_address[7:0] == CONTROL_ADDRESS[7:0])) begin
      seq_enable <= word_data[0];
      out_shift  <= word_data[2:1];
    end
  end

  // STEP_FRAMES loads only in reset and with its own register write, so its
  // gate opens in those cycles alone.
  assign step_frames_write = register_write && (word_address[7:0] == STEP_FRAMES_ADDRESS[7:0]);

  clock_gate u_step_frames_gate (
    .clk         (clk),
    .enable      (step_frames_write | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (step_frames_clk)
  );

  always_ff @(posedge step_frames_clk) begin
    if (!rst_n) begin
      step_frames <= 16'd8;
    end else begin
      step_frames <= word_data[15:0];
    end
  end

  // STATUS, an event in the clearing cycle wins. Bits 6:3 are the clip
  // flags of ports 3 to 0.
  assign status_clear = (register_write && (word_address[7:0] == STATUS_ADDRESS[7:0])) ? word_data[6:0] : 7'b0000000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 7'b0000000;
    end else begin
      status <= (status & ~status_clear) | {port_clipped, out_clipped, frame_dropped, load_aborted};
    end
  end

  // Core to ring status mirror
  status_crossing #(
    .WIDTH (32)
  ) u_status_crossing (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .status      ({status, seq_status, step_frames, out_shift, seq_enable}),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .core_ready  (core_ready),
    .mirror      (mirror),
    .valid       (mirror_valid)
  );

  // Exit register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data  <= 8'h00;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= exit_in_data;
      ring_out_frame <= exit_in_frame;
    end
  end

endmodule
