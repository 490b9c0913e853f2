// ============================================================================
// load_share_probe.sv
// Load share of each clock gate on a bench run
// ============================================================================

// Bound to every clock_gate instance. It counts the edges of the gate's input
// clock while both bench resets are released, and among them the edges at
// which the gate's enable is high, that is the cycles in which the registers
// behind the gate load. It counts the same again for the edges within the
// bench's measured interval of the sustained stream, which the workload run
// marks with measure_interval. At the end of the run it prints one line per
// gate:
//   LOAD_SHARE <probe path> loads <N> cycles <M> stream_loads <A> stream_cycles <B>
// The probe path is the gate instance's path with u_load_share_probe added.
module load_share_probe (
  input logic clk,
  input logic enable
);

  longint unsigned loads;
  longint unsigned cycles;
  longint unsigned stream_loads;
  longint unsigned stream_cycles;

  initial begin
    loads         = 0;
    cycles        = 0;
    stream_loads  = 0;
    stream_cycles = 0;
  end

  always @(posedge clk) begin
    if ($root.aggregator_tb.rst_n && $root.aggregator_tb.ring_rst_n) begin
      cycles = cycles + 1;
      if (enable) begin
        loads = loads + 1;
      end
      if ($root.aggregator_tb.measure_interval) begin
        stream_cycles = stream_cycles + 1;
        if (enable) begin
          stream_loads = stream_loads + 1;
        end
      end
    end
  end

  final begin
    $display("LOAD_SHARE %m loads %0d cycles %0d stream_loads %0d stream_cycles %0d",
             loads, cycles, stream_loads, stream_cycles);
  end

endmodule

bind clock_gate load_share_probe u_load_share_probe (
  .clk    (clk),
  .enable (enable)
);
