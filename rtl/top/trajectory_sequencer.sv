// ============================================================================
// trajectory_sequencer.sv
// Profile step playback onto the parameter broadcast
// ============================================================================

module trajectory_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             frame_end,
  input  logic             seq_enable,
  input  logic [15:0]      step_frames,
  input  logic [1:0]       loaded,
  output logic [1:0]       release_request,
  output logic [5:0]       seq_status,
  output logic             load_aborted,
  output logic [1:0]       sram_read,
  output logic [1:0][7:0]  sram_read_address,
  input  logic [1:0][7:0]  sram_address,
  input  logic [1:0][63:0] sram_read_data,
  output logic             param_valid,
  output logic [4:0]       param_pair,
  output logic [63:0]      param_data,
  output logic             param_commit
);

  localparam logic [5:0] LAST_READ   = 6'd31;
  localparam logic [5:0] FIRST_WORD  = 6'd2;
  localparam logic [5:0] LAST_WORD   = 6'd33;
  localparam logic [5:0] COMMIT      = 6'd34;

  logic            current;
  logic [2:0]      step;
  logic            playing;
  logic            holding;
  logic [15:0]     frame_count;
  logic            count_load;
  logic            count_clk;
  logic [5:0]      load_cycle;
  logic [1:0]      prefetched;
  logic [1:0]      usable;
  logic [1:0][7:0] rest_address;
  logic [1:0]      primed;
  logic [1:0]      loading;
  logic [1:0]      load_read;
  logic [15:0]     frames_target;
  logic            step_done;
  logic            abort;
  logic            start;
  logic            start_sram;
  logic [2:0]      start_step;
  logic            stop;
  logic            hold;
  logic            release_current;
  logic            emit;
  logic            param_clk;

  // An SRAM under release is never read again, even before its flag clears.
  assign usable = loaded & ~release_request;

  // Word 0 of the next step is read ahead into the SRAM output, because a
  // load has no cycle to address it between the frame end and its first word.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rest_address[b] = (playing && (current == 1'(b))) ? {step + 3'd1, 5'd0} : 8'd0;
      primed[b]       = prefetched[b] && (sram_address[b] == rest_address[b]);
      loading[b]      = (load_cycle != 6'd0) && (current == 1'(b));
    end
  end

  // Step boundary
  assign frames_target = (step_frames < 16'd8) ? 16'd8 : step_frames;
  assign step_done     = ({1'b0, frame_count} + 17'd1) >= {1'b0, frames_target};
  assign abort         = playing && !usable[current];

  always_comb begin
    start           = 1'b0;
    start_sram      = current;
    start_step      = 3'd0;
    stop            = 1'b0;
    hold            = 1'b0;
    release_current = 1'b0;
    if (frame_end && !abort) begin
      if (!playing) begin
        start = seq_enable && usable[current] && primed[current];
      end else if (step_done) begin
        if (!seq_enable) begin
          stop = 1'b1;
        end else if (step != 3'd7) begin
          start      = 1'b1;
          start_step = step + 3'd1;
        end else begin
          release_current = 1'b1;
          start_sram      = !current;
          start           = usable[!current] && primed[!current];
          hold            = !start;
        end
      end
    end
  end

  // Sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      step    <= 3'd0;
      playing <= 1'b0;
      holding <= 1'b0;
    end else if (abort) begin
      current <= 1'b0;
      step    <= 3'd0;
      playing <= 1'b0;
    end else if (start) begin
      current <= start_sram;
      step    <= start_step;
      playing <= 1'b1;
      holding <= 1'b0;
    end else if (stop) begin
      step    <= 3'd0;
      playing <= 1'b0;
    end else if (hold) begin
      current <= !current;
      step    <= 3'd0;
      playing <= 1'b0;
      holding <= 1'b1;
    end
  end

  // Frame count of the step
  // The count restarts with a step and counts each frame end of a step that
  // goes on, which are its only loads besides the reset, so its gate opens
  // in those cycles alone. Start, stop and hold never come with an abort.
  assign count_load = start || (frame_end && playing && !abort && !stop && !hold);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (start) begin
      frame_count <= 16'd0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  assign seq_status   = {holding, step, current, playing};
  assign load_aborted = abort;

  // Release handshake, dropped once the cleared flag is seen
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        release_request[b] <= 1'b0;
      end else if (release_current && (current == 1'(b))) begin
        release_request[b] <= 1'b1;
      end else if (!loaded[b]) begin
        release_request[b] <= 1'b0;
      end
    end
  end

  // Load counter, one SRAM read a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_cycle <= 6'd0;
    end else if (abort) begin
      load_cycle <= 6'd0;
    end else if (start) begin
      load_cycle <= 6'd1;
    end else if (load_cycle == COMMIT) begin
      load_cycle <= 6'd0;
    end else if (load_cycle != 6'd0) begin
      load_cycle <= load_cycle + 6'd1;
    end
  end

  // SRAM reads, the last one fetches word 0 of the next step
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      load_read[b]         = (start && (start_sram == 1'(b))) || (loading[b] && (load_cycle <= LAST_READ) && !abort);
      sram_read[b]         = load_read[b] || (usable[b] && !primed[b] && !loading[b]);
      sram_read_address[b] = load_read[b] ? sram_address[b] + 8'd1 : rest_address[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        prefetched[b] <= 1'b0;
      end else if (!usable[b]) begin
        prefetched[b] <= 1'b0;
      end else if (sram_read[b]) begin
        prefetched[b] <= 1'b1;
      end
    end
  end

  // Parameter register
  assign emit = (load_cycle >= FIRST_WORD) && (load_cycle <= LAST_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_valid  <= 1'b0;
      param_commit <= 1'b0;
    end else begin
      param_valid  <= emit && !abort;
      param_commit <= (load_cycle == COMMIT) && !abort;
    end
  end

  // The pair and word load only in the cycles that emit a word, so their
  // gate opens in those cycles alone.
  clock_gate u_param_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_enable),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_pair <= 5'(load_cycle - FIRST_WORD);
    param_data <= sram_read_data[current];
  end

endmodule
