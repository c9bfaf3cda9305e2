// Scan shift through every chain
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_LENGTH = MAX_CYCLES / 2;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  dgr dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .in_valid(4'b0),
    .in_data(1024'b0),
    .in_ready(),
    .out_valid(),
    .out_data(),
    .out_ready(4'b0),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .ring_out(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, ring_clk a quarter period behind clk
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  int cycles = 0;
  logic stimulus [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];
  int done = 0;

  // next bit of a chain's xorshift sequence
  function automatic logic next_bit(int chain);
    logic [31:0] x;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state[chain] = x;
    return x[0];
  endfunction

  // read the chain lengths
  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d outside 1 to %0d", chain, length[chain], MAX_LENGTH);
        $finish;
      end
      cycles = cycles > 2 * length[chain] + 16 ? cycles : 2 * length[chain] + 16;
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end
    $display("scan: %0d shift cycles on both clocks", cycles);
  end

  // Drive each chain after the falling edge of its clock and sample its
  // output there, half a period away from the capturing edge.
  task automatic shift(int chain);
    stimulus[chain][0] = next_bit(chain);
    scan_in[chain] = stimulus[chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chain == CHAINS - 1) @(negedge ring_clk);
      else @(negedge clk);
      observed[chain][cycle] = scan_out[chain];
      if (cycle + 1 < cycles) begin
        stimulus[chain][cycle + 1] = next_bit(chain);
        scan_in[chain] = stimulus[chain][cycle + 1];
      end
      if (chain == 0 && cycle % 512 == 511) $display("scan: %0d of %0d cycles at %0t", cycle + 1, cycles, $time);
    end
    done++;
  endtask

  for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
    initial begin
      #1;
      shift(chain);
    end
  end

  // count the outputs that differ from the input delayed by a given length
  function automatic int mismatches(int chain, int delay);
    int count;
    count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (stimulus[chain][cycle - delay + 1] ^ delay[0])) count++;
    end
    return count;
  endfunction

  // compare every chain with its listed length, and search for the real one on a miss
  initial begin
    int failed;
    int missed;
    int unknown;
    int found;
    failed = 0;
    wait (done == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      missed = mismatches(chain, length[chain]);
      unknown = 0;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        if ($isunknown(observed[chain][cycle])) unknown++;
      end
      if (missed == 0 && length[chain] % 2) begin
        $display("scan: chain %0d passes, %0d stages, %0d bits compared, inverted", chain, length[chain],
                 cycles - length[chain] + 1);
      end else if (missed == 0) begin
        $display("scan: chain %0d passes, %0d stages, %0d bits compared, not inverted", chain, length[chain],
                 cycles - length[chain] + 1);
      end else begin
        found = 0;
        for (int delay = 1; delay <= cycles / 2 && found == 0; delay++) begin
          if (mismatches(chain, delay) == 0) found = delay;
        end
        if (found) begin
          $display("scan: chain %0d FAILS, listed %0d stages but shifts through %0d", chain, length[chain], found);
        end else begin
          $display("scan: chain %0d FAILS, %0d of %0d bits differ (%0d unknown) and no length fits", chain,
                   missed, cycles - length[chain] + 1, unknown);
        end
        failed++;
      end
    end
    if (failed) $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
