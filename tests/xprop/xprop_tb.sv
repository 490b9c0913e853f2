// ============================================================================
// xprop_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CLK_PERIOD  = 8.68;
  localparam realtime RING_PERIOD = 50.0;
  localparam int      FRAMES      = 40;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [23:0]  in_data;
  logic [2:0]   in_tag;
  logic         in_valid;
  logic [127:0] out_data;
  logic [3:0]   out_valid;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_enable;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  bit           checking;
  int           unknowns;
  int           outputs;
  int           frames;
  bit           stream_done;
  bit           ring_done;

  aggregator u_dut (.*);

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Unknown outputs
  task automatic look(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      if (unknowns < 10) begin
        $display("%0.2f ns: %s is %h", $realtime, name, value);
      end
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      look("out_valid", 128'(out_valid));
      look("out_data", out_data);
      look("u_slice0.contrib_valid", 128'(u_dut.u_slice0.contrib_valid));
      look("u_slice1.contrib_valid", 128'(u_dut.u_slice1.contrib_valid));
      look("u_slice2.contrib_valid", 128'(u_dut.u_slice2.contrib_valid));
      look("u_slice3.contrib_valid", 128'(u_dut.u_slice3.contrib_valid));
      outputs += (out_valid === 4'hf);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      look("ring_out_frame", 128'(ring_out_frame));
      look("ring_out_data", 128'(ring_out_data));
      look("u_slice0.ring_out_frame", 128'(u_dut.u_slice0.ring_out_frame));
      look("u_slice1.ring_out_frame", 128'(u_dut.u_slice1.ring_out_frame));
      look("u_slice2.ring_out_frame", 128'(u_dut.u_slice2.ring_out_frame));
      look("u_slice3.ring_out_frame", 128'(u_dut.u_slice3.ring_out_frame));
      frames += (ring_out_frame === 1'b1);
    end
  end

  // Resets
  // Both resets go low at the start with every input idle. The check begins
  // once eight ring_clk edges, and with them over forty clk edges, have
  // passed in reset, and the resets rise after twelve.
  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    in_data       = '0;
    in_tag        = '0;
    in_valid      = 1'b0;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;
    scan_enable   = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    repeat (8) @(posedge ring_clk);
    checking = 1'b1;
    repeat (4) @(posedge ring_clk);
    #1;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  end

  // Stream
  // Whole frames of random samples, so that the banks fill and the slices
  // read words that were never written.
  initial begin
    wait (rst_n);
    repeat (4) @(posedge clk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int tag = 0; tag < 8; tag++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_tag   = 3'(tag);
        in_data  = 24'($urandom);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (64) @(posedge clk);
    stream_done = 1'b1;
  end

  // Ring
  // A write of the top's CONTROL, a read of its STATUS mirror and a read of
  // slice 0's ID, each a 12-byte packet.
  task automatic packet(input bit write, input int node, input logic [15:0] address, input logic [63:0] data);
    logic [7:0] bytes [12];
    bytes[0] = {write, 3'(node), 4'd0};
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    for (int index = 0; index < 8; index++) begin
      bytes[3 + index] = data[63 - 8 * index -: 8];
    end
    bytes[11] = 8'd0;
    for (int index = 0; index < 12; index++) begin
      @(negedge ring_clk);
      ring_in_frame = (index == 0);
      ring_in_data  = bytes[index];
    end
  endtask

  initial begin
    wait (ring_rst_n);
    repeat (4) @(posedge ring_clk);
    packet(1'b1, 0, 16'h0001, 64'h2);
    packet(1'b0, 0, 16'h0005, 64'h0);
    packet(1'b0, 1, 16'h0000, 64'h0);
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data  = '0;
    repeat (16) @(posedge ring_clk);
    ring_done = 1'b1;
  end

  // Verdict
  initial begin
    wait (stream_done && ring_done);
    if (unknowns > 0) begin
      $display("XPROP FAIL: %0d unknown control outputs", unknowns);
      $fatal(1);
    end
    $display("XPROP PASS: %0d outputs and %0d ring packets seen", outputs, frames);
    $finish;
  end

endmodule
