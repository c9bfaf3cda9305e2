// Unknowns at the control outputs after reset
`timescale 1ns / 1ps

module xprop_tb;

  // Minimum reset lengths of the specification in the functional mode
  localparam int MAIN_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire [3:0] in_ready;
  wire [3:0] out_valid;
  wire ring_out;
  wire [8:0] scan_out;

  dgr dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(4'b0),
    .in_data(1024'b0),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(),
    .out_ready(4'b1111),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  // functional clocks, ring_clk offset from clk
  always #0.625 clk = ~clk;
  initial begin
    #0.3;
    forever #5 ring_clk = ~ring_clk;
  end

  real main_release;
  real ring_release;
  real in_ready_rise = -1.0;
  int unknown = 0;
  int main_samples = 0;
  int ring_samples = 0;
  logic checking_main = 1'b0;
  logic checking_ring = 1'b0;
  logic finished = 1'b0;

  // release each reset on a falling edge after its minimum number of rising edges
  initial begin
    repeat (MAIN_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    main_release = $realtime;
    checking_main = 1'b1;
    $display("xprop: rst_n released at %0.3f ns after %0d clk edges", main_release, MAIN_RESET_CYCLES);
  end
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = $realtime;
    checking_ring = 1'b1;
    $display("xprop: ring_rst_n released at %0.3f ns after %0d ring_clk edges", ring_release, RING_RESET_CYCLES);
  end

  // report the first unknown of each output bit
  logic [3:0] in_ready_seen = '0;
  logic [3:0] out_valid_seen = '0;
  logic [8:0] scan_out_seen = '0;
  logic ring_out_seen = 1'b0;

  always @(negedge clk) begin
    if (checking_main && !finished) begin
      main_samples++;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if ($isunknown(in_ready[bit_index])) begin
          unknown++;
          if (!in_ready_seen[bit_index]) $display("xprop: in_ready[%0d] is %b at %0.3f ns", bit_index, in_ready[bit_index], $realtime);
          in_ready_seen[bit_index] = 1'b1;
        end
        if ($isunknown(out_valid[bit_index])) begin
          unknown++;
          if (!out_valid_seen[bit_index]) $display("xprop: out_valid[%0d] is %b at %0.3f ns", bit_index, out_valid[bit_index], $realtime);
          out_valid_seen[bit_index] = 1'b1;
        end
      end
      for (int chain = 0; chain < 8; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          unknown++;
          if (!scan_out_seen[chain]) $display("xprop: scan_out[%0d] is %b at %0.3f ns", chain, scan_out[chain], $realtime);
          scan_out_seen[chain] = 1'b1;
        end
      end
      if (in_ready_rise < 0 && in_ready === 4'b1111) in_ready_rise = $realtime;
    end
  end

  always @(negedge ring_clk) begin
    if (checking_ring && !finished) begin
      ring_samples++;
      if ($isunknown(ring_out)) begin
        unknown++;
        if (!ring_out_seen) $display("xprop: ring_out is %b at %0.3f ns", ring_out, $realtime);
        ring_out_seen = 1'b1;
      end
      if ($isunknown(scan_out[8])) begin
        unknown++;
        if (!scan_out_seen[8]) $display("xprop: scan_out[8] is %b at %0.3f ns", scan_out[8], $realtime);
        scan_out_seen[8] = 1'b1;
      end
    end
  end

  // run on after the later release and give the verdict
  initial begin
    wait (checking_main && checking_ring);
    repeat (CHECK_CYCLES) @(posedge clk);
    finished = 1'b1;
    $display("xprop: checked in_ready[3:0], out_valid[3:0] and scan_out[7:0] at %0d clk falling edges from %0.3f ns",
             main_samples, main_release);
    $display("xprop: checked ring_out and scan_out[8] at %0d ring_clk falling edges from %0.3f ns, to %0.3f ns",
             ring_samples, ring_release, $realtime);
    $display("xprop: lanes idle (in_valid 0, out_ready 1), scan_en 0, test_mode 0");
    if (in_ready_rise >= 0) $display("xprop: all in_ready high first at %0.3f ns", in_ready_rise);
    else $display("xprop: in_ready not all high by %0.3f ns", $realtime);
    if (unknown) $display("XPROP FAIL %0d unknown samples", unknown);
    else $display("XPROP PASS no unknown sample");
    $finish;
  end

endmodule
