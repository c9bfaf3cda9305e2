// Miter of the block and one mutant

module dgr_miter (
  input logic          clk,
  input logic          rst_n,
  input logic          ring_clk,
  input logic          ring_rst_n,
  input logic [3:0]    in_valid,
  input logic [1023:0] in_data,
  input logic [3:0]    out_ready,
  input logic          ring_in,
  input logic          ring_shift,
  input logic          ring_capture,
  input logic          ring_update,
  input logic          scan_en,
  input logic          test_mode,
  input logic [8:0]    scan_in
);

  // both designs on the same inputs
  logic [3:0]    gold_in_ready;
  logic [3:0]    gold_out_valid;
  logic [1023:0] gold_out_data;
  logic          gold_ring_out;
  logic [8:0]    gold_scan_out;
  logic [3:0]    gate_in_ready;
  logic [3:0]    gate_out_valid;
  logic [1023:0] gate_out_data;
  logic          gate_ring_out;
  logic [8:0]    gate_scan_out;

  dgr gold (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(gold_in_ready),
    .out_valid(gold_out_valid),
    .out_data(gold_out_data),
    .out_ready(out_ready),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(gold_ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(gold_scan_out)
  );

  mut_dgr gate (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(gate_in_ready),
    .out_valid(gate_out_valid),
    .out_data(gate_out_data),
    .out_ready(out_ready),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(gate_ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(gate_scan_out)
  );

  // hold the functional mode
  (* anyconst *) logic test_mode_held;

  always_comb begin
    assume (!scan_en);
    assume (test_mode == test_mode_held);
  end

  // compare the ports
  always_comb begin
    assert (gold_in_ready == gate_in_ready);
    assert (gold_out_valid == gate_out_valid);
    assert (gold_out_data == gate_out_data);
    assert (gold_ring_out == gate_ring_out);
    assert (gold_scan_out == gate_scan_out);
  end

  // compare what the cut ring and SRAMs would see
  always_comb begin
    assert (gold.accepted_count == gate.accepted_count);
    assert (gold.cut_count == gate.cut_count);
    assert (gold.duplicate_count == gate.duplicate_count);
    assert (gold.transfer == gate.transfer);
  end

  for (genvar b = 0; b < 4; b++) begin : g_sram
    always_comb begin
      assert (gold.store[b].sram.enable == gate.store[b].sram.enable);
      if (gold.store[b].sram.enable) begin
        assert (gold.store[b].sram.we == gate.store[b].sram.we);
        assert (gold.store[b].sram.addr == gate.store[b].sram.addr);
        if (gold.store[b].sram.we) begin
          assert (gold.store[b].sram.wd == gate.store[b].sram.wd);
        end
      end
    end
  end

`ifdef MUTANT_19
  // Check that the window sees a cut or a kill only on a present arrival in
  // the cycles in which the banks read the free request.
  always_comb begin
    assert ((gold.arrival_cut & ~gold.arrival_present) == '0);
    if (!gold.phase_e) begin
      assert ((gold.arrival_kill & ~gold.arrival_present) == '0);
    end
  end
`endif

`ifdef MUTANT_99
  // The mutant's flop holds the flag inverted after E edges. After a reset
  // edge both flops are 0 over an empty window until the next O edge.
  logic [3:0] gold_column_live;

  for (genvar b = 0; b < 4; b++) begin : g_live
    assign gold_column_live[b] = |gold.window.g_column[b].valid_q;
  end

  always_comb begin
    assert ((gate.lane_in.drain_flop == (gold.lane_in.drain ^ ~gold.phase_e))
      || (!gate.lane_in.drain_flop && !gold.lane_in.drain && !gold.phase_e && gold_column_live == '0));
  end

  // Compare the data of live window entries only, since an update in the
  // first reset cycle can steer the data of entries that it empties.
  for (genvar b = 0; b < 4; b++) begin : g_entry
    for (genvar j = 0; j < 2; j++) begin : g_slot
      always_comb begin
        if (gold.window.g_column[b].valid_q[j]) begin
          assert (gold.window.g_column[b].entry_q[j] == gate.window.g_column[b].entry_q[j]);
        end
      end
    end
  end

  // Those rows reach the banks' evicted row and read address, which
  // count only with their valid and chip enable.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_comb begin
      if (gold.store[b].bank.new_valid) begin
        assert (gold.store[b].bank.new_row == gate.store[b].bank.new_row);
      end
      if (gold.store[b].bank.sram_ce) begin
        assert (gold.store[b].bank.sram_addr == gate.store[b].bank.sram_addr);
      end
    end
  end
`endif

`ifdef MUTANT_110
  // Bank 1 of the mutant loads its slot mask at O edges too. The masks agree
  // in every O cycle, and where they differ in an E cycle that E edge issues
  // and loads both.
  logic [15:0] gold_slot_above;
  logic        gold_e_cycle;
  logic        gold_o_cycle;

  logic [15:0] gold_last_group;
  logic [15:0] gold_group_above;

  for (genvar i = 0; i < 16; i++) begin : g_slot
    assign gold_slot_above[i] = 4'(i) > gold.store[1].bank.last[3:0];
    assign gold_last_group[i] = 4'(i) == gold.store[1].bank.last[7:4];
    assign gold_group_above[i] = 4'(i) > gold.store[1].bank.last[7:4];
  end

  assign gold_e_cycle = gold.phase_e;
  assign gold_o_cycle = !gold.phase_e;

  always_comb begin
    assert (gold.store[1].bank.slot_above == gold_slot_above);
    assert (gold.store[1].bank.last_group == gold_last_group);
    assert (gold.store[1].bank.group_above == gold_group_above);
    if (gold_o_cycle) begin
      assert (gate.store[1].bank.slot_above == gold.store[1].bank.slot_above);
    end
    if (gate.store[1].bank.slot_above != gold.store[1].bank.slot_above) begin
      assert (gold.store[1].bank.issue);
    end
  end

  // Every row that the pick can choose is waiting, or is the row just picked
  // in an O cycle, when the read is in flight.
  logic [7:0] after_row;
  logic [7:0] waiting_row;
  logic [7:0] new_row;
  logic       after_ok;
  logic       waiting_ok;
  logic       new_ok;

  assign after_row = gold.store[1].bank.early_after[7:0];
  assign waiting_row = gold.store[1].bank.early_waiting[7:0];
  assign new_row = gold.store[1].bank.new_row;
  assign after_ok = gold.store[1].bank.waiting[after_row]
    || (gold_o_cycle && gold.store[1].bank.inflight && after_row == gold.store[1].bank.last);
  assign waiting_ok = gold.store[1].bank.waiting[waiting_row]
    || (gold_o_cycle && gold.store[1].bank.inflight && waiting_row == gold.store[1].bank.last);
  assign new_ok = gold.store[1].bank.waiting[new_row]
    || (gold_o_cycle && gold.store[1].bank.inflight && new_row == gold.store[1].bank.last);

  always_comb begin
    if (gold.store[1].bank.early_after[8]) begin
      assert (after_ok);
    end
    if (gold.store[1].bank.early_waiting[8]) begin
      assert (waiting_ok);
    end
    if (gold.store[1].bank.new_valid) begin
      assert (new_ok);
    end
  end

  // A survivor lane never shows a record that its buffer does not hold, and
  // the bank never issues a read that the buffer could not take.
  always_comb begin
    if (gold.store[1].lane_out.out_valid) begin
      assert (gold.store[1].lane_out.occupancy != 2'd0);
    end
    assert (3'(gold.store[1].lane_out.occupancy) + 3'(gold.store[1].bank.inflight) <= 3'd2);
  end
`endif

endmodule
