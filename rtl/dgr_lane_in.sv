// Input lanes, admission and pre-stage

module dgr_lane_in import dgr_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 rst_early,
  input  logic                                 phase_e,
  input  logic                                 scan_en,
  input  logic [LANES-1:0]                     in_valid,
  input  logic [LANES-1:0][RECORD_BITS-1:0]    in_data,
  output logic [LANES-1:0]                     in_ready,
  input  logic [LAYERS-1:0][CHI_BITS-1:0]      cut,
  input  logic [7:0]                           drain_idle,
  input  logic                                 settings_valid,
  input  logic [BANKS-1:0]                     bank_has_one,
  input  logic [BANKS-1:0]                     bank_has_two,
  input  logic [BANKS-1:0][ROW_BITS-1:0]       bank_next_free,
  output logic [BANKS-1:0]                     alloc,
  output logic [BANKS-1:0][RECORD_BITS-1:0]    write_data,
  output logic [BANKS-1:0]                     arrival_present,
  output logic [BANKS-1:0]                     arrival_cut,
  output cand_t [BANKS-1:0]                    arrival,
  output logic                                 drain,
  output logic [2:0]                           accepted_count
);

  logic [LANES-1:0]                  lane_load;
  logic [LANES-1:0][RECORD_BITS-1:0] lane_data;
  cand_t [LANES-1:0]                 lane_cand;
  logic [LANES-1:0]                  lane_over_cut;
  logic [LANES-1:0]                  accepted;
  logic                              valid_seen;
  logic [7:0]                        idle;
  logic [1:0]                        pointer;
  logic [1:0]                        rotate;
  logic [BANKS-1:0]                  full;

  // lane registers
  assign lane_load = in_valid & in_ready;

  for (genvar i = 0; i < LANES; i++) begin : lane
    logic                   gated_clk;
    logic [RECORD_BITS-1:0] record;
    logic [LAYERS-1:0]      mask;
    logic [CHI_BITS-1:0]    chi;
    logic [2:0]             ones;
    logic [2:0]             layer;

    dgr_icg gate (
      .clk(clk),
      .enable(lane_load[i]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      record <= in_data[i];
    end

    assign lane_data[i] = record;

    // candidate fields, the row comes from the bank
    assign mask = record[MASK_LSB +: LAYERS];
    assign chi = record[CHI_LSB +: CHI_BITS];

    always_comb begin
      ones = '0;
      layer = '0;
      for (int l = 0; l < LAYERS; l++) begin
        ones = ones + 3'(mask[l]);
        if (mask[l]) begin
          layer = 3'(l);
        end
      end
    end

    assign lane_cand[i].mask = mask;
    assign lane_cand[i].stub = record[STUB_LSB +: LAYERS * STUB_BITS];
    assign lane_cand[i].chi = chi;
    assign lane_cand[i].chi3 = {1'b0, chi, 1'b0} + {2'b00, chi};
    assign lane_cand[i].dof_half = ones > 3'd2 ? ones - 3'd2 : 3'd0;
    assign lane_cand[i].row = '0;
    assign lane_over_cut[i] = chi > cut[layer];
  end

  // in_ready is low outside the accept cycle, so this clears after O edges
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= '0;
    end else begin
      accepted <= lane_load;
    end
  end

  // idle beats, counted only while the block offers
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= '0;
      valid_seen <= 1'b0;
    end else if (phase_e) begin
      valid_seen <= |in_valid;
      if (|in_valid) begin
        idle <= '0;
      end else if (|in_ready && idle != 8'hFF) begin
        idle <= idle + 8'd1;
      end
    end
  end

  // Order the open banks from the pointer in the cycle before the accept
  // edge, so the accept cycle only ranks the accepted lanes.
  logic [LANES-1:0][BANKS-1:0] rank_bank;
  logic [LANES-1:0][BANKS-1:0] rank_bank_next;

  always_comb begin
    logic [1:0] open_count;
    logic [1:0] bank;

    open_count = '0;
    rank_bank_next = '0;
    for (int q = 0; q < BANKS; q++) begin
      bank = pointer + 2'(q);
      if (!full[bank]) begin
        rank_bank_next[open_count] = rank_bank_next[open_count] | (BANKS'(1) << bank);
        open_count = open_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_bank <= '0;
    end else if (phase_e) begin
      rank_bank <= rank_bank_next;
    end
  end

  // lane to bank select
  logic [LANES-1:0][1:0]       lane_rank;
  logic [LANES-1:0][BANKS-1:0] lane_target;
  logic [BANKS-1:0][LANES-1:0] select;
  logic [1:0]                  pointer_next;

  always_comb begin
    logic [1:0] accept_count;

    accept_count = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_rank[i] = accept_count;
      accept_count = accept_count + 2'(accepted[i]);
      lane_target[i] = accepted[i] ? rank_bank[lane_rank[i]] : '0;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : route
    for (genvar i = 0; i < LANES; i++) begin : lane
      assign select[b][i] = lane_target[i][b];
    end
    assign alloc[b] = |select[b];
  end

  // the bank after the last record of the group
  always_comb begin
    logic [BANKS-1:0] target;

    pointer_next = pointer;
    for (int i = 0; i < LANES; i++) begin
      target = lane_target[i];
      for (int b = 0; b < BANKS; b++) begin
        if (target[b]) begin
          pointer_next = 2'(b) + 2'd1;
        end
      end
    end
  end

  // admission for the next beat
  logic [BANKS-1:0] full_next;
  logic [2:0]       full_count;
  logic             offer;
  logic [LANES-1:0] ready_next;

  always_comb begin
    full_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      full_next[b] = alloc[b] ? ~bank_has_two[b] : ~bank_has_one[b];
      full_count = full_count + 3'(full_next[b]);
    end
  end

  assign offer = ~phase_e & ~rst & settings_valid;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ready_next[i] = offer && (full_count == 3'd0 || (FULL_BANKS_ALLOWED == 1 && full_count == 3'd1 && rotate != 2'(i)));
    end
  end

  // in_ready falls at the first edge that sees the early reset
  always_ff @(posedge clk) begin
    if (rst_early) begin
      in_ready <= '0;
    end else begin
      in_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      rotate <= '0;
      full <= '0;
    end else if (!phase_e) begin
      pointer <= pointer_next;
      full <= full_next;
      if (FULL_BANKS_ALLOWED == 1 && full_count == 3'd1) begin
        rotate <= rotate + 2'd1;
      end
    end
  end

  // pre-stage flags
  logic [BANKS-1:0] cut_next;
  logic             drain_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      cut_next[b] = |(select[b] & lane_over_cut);
    end
  end

  // Gate with settings_valid so that settings still unknown after power-up
  // never reach the window.
  assign drain_next = settings_valid & ~valid_seen & (drain_idle != 8'd0) & (idle >= drain_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_present <= '0;
      arrival_cut <= '0;
      drain <= 1'b0;
    end else if (!phase_e) begin
      arrival_present <= alloc;
      arrival_cut <= cut_next;
      drain <= drain_next;
    end
  end

  always_comb begin
    accepted_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      accepted_count = accepted_count + 3'(arrival_present[b]);
    end
  end

  // write mux and bank registers
  cand_t [BANKS-1:0]                 cand_next;
  logic  [BANKS-1:0][RECORD_BITS-1:0] write_next;
  logic  [BANKS-1:0]                 bank_load;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0]       lanes;
      cand_t                  cand;
      logic [RECORD_BITS-1:0] data;

      lanes = select[b];
      cand = '0;
      data = '0;
      for (int i = 0; i < LANES; i++) begin
        cand = cand | (lanes[i] ? lane_cand[i] : '0);
        data = data | (lanes[i] ? lane_data[i] : '0);
      end
      cand.row = bank_next_free[b];
      cand_next[b] = cand;
      write_next[b] = data;
    end
  end

  assign bank_load = alloc & {BANKS{~phase_e}};

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic                   gated_clk;
    cand_t                  cand;
    logic [RECORD_BITS-1:0] record;

    dgr_icg gate (
      .clk(clk),
      .enable(bank_load[b]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      cand <= cand_next[b];
      record <= write_next[b];
    end

    assign arrival[b] = cand;
    assign write_data[b] = record;
  end

endmodule
