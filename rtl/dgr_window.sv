// dgr comparison window

module dgr_window
  import dgr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic phase_e,
  input  logic scan_en,
  input  logic [BANKS-1:0] arrival_present,
  input  logic [BANKS-1:0] arrival_cut,
  input  cand_t [BANKS-1:0] arrival,
  input  logic drain,
  input  logic [BANKS-1:0][DEPTH-1:0] entry_kill,
  input  logic [BANKS-1:0] arrival_kill,
  output logic [BANKS-1:0][DEPTH-1:0] entry_valid,
  output cand_t [BANKS-1:0][DEPTH-1:0] entry,
  output logic [BANKS-1:0] evict_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0] evict_row,
  output logic [BANKS-1:0][DEPTH:0] free_valid,
  output logic [BANKS-1:0][DEPTH:0][ROW_BITS-1:0] free_row,
  output logic [2:0] cut_count,
  output logic [5:0] duplicate_count
);

  localparam int CAND_BITS = $bits(cand_t);

  logic update_cycle;
  logic column_enable;

  // open the column gates at O edges and in reset
  assign update_cycle = ~phase_e;
  assign column_enable = update_cycle | rst;

  for (genvar b = 0; b < BANKS; b++) begin : g_column
    logic column_clk;
    logic [DEPTH-1:0] valid_q;
    cand_t [DEPTH-1:0] entry_q;
    logic [DEPTH-1:0] keep;
    logic [DEPTH:0][DEPTH:0] rank;
    logic joiner;
    logic evict;
    cand_t incoming;
    logic [DEPTH-1:0] next_valid;
    cand_t [DEPTH-1:0] next_entry;

    // rank the entries that survive the prunes
    // Entry j has rank[j] older survivors, one-hot, and rank[DEPTH] counts them all.
    assign rank[0] = (DEPTH + 1)'(1);

    for (genvar j = 0; j < DEPTH; j++) begin : g_rank
      assign keep[j] = valid_q[j] & ~entry_kill[b][j];
      assign rank[j + 1] = keep[j] ? rank[j] << 1 : rank[j];
    end

    // evict the oldest entry only if it survives
    // A drain beat has no arrivals and so no kills, which leaves entry 0 the oldest live entry.
    assign joiner = arrival_present[b] & ~arrival_cut[b] & ~arrival_kill[b];
    assign incoming = arrival[b];
    assign evict = keep[0] & (drain | (&keep & joiner));

    // compact the column and append the joiner
    // Both steerings come from the survivors alone and evict picks one last,
    // because evict waits for the arrival kill, the latest input of the column.
    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      logic [DEPTH-1:0] source;
      logic from_arrival;
      cand_t slot_entry;

      for (genvar j = 0; j < DEPTH; j++) begin : g_source
        if (j < k) begin : g_younger
          assign source[j] = 1'b0;
        end else if (j == 0) begin : g_oldest
          assign source[j] = keep[j] & ~evict;
        end else begin : g_older
          assign source[j] = keep[j] & (evict ? rank[j][k + 1] : rank[j][k]);
        end
      end

      assign from_arrival = joiner & (evict ? rank[DEPTH][k + 1] : rank[DEPTH][k]);

      always_comb begin
        slot_entry = {CAND_BITS{from_arrival}} & incoming;
        for (int j = k; j < DEPTH; j++) begin
          slot_entry = slot_entry | ({CAND_BITS{source[j]}} & entry_q[j]);
        end
      end

      assign next_valid[k] = from_arrival | (|source);
      assign next_entry[k] = slot_entry;
    end

    // update the column at O edges
    dgr_icg column_gate (
      .clk(clk),
      .enable(column_enable),
      .scan_en(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= next_valid;
      end
    end

    always_ff @(posedge column_clk) begin
      entry_q <= next_entry;
    end

    assign entry_valid[b] = valid_q;
    assign entry[b] = entry_q;

    // report the evicted and the freed rows
    assign evict_valid[b] = update_cycle & evict;
    assign evict_row[b] = {ROW_BITS{update_cycle}} & entry_q[0].row;

    for (genvar j = 0; j < DEPTH; j++) begin : g_free
      assign free_valid[b][j] = update_cycle & valid_q[j] & entry_kill[b][j];
      assign free_row[b][j] = {ROW_BITS{update_cycle}} & entry_q[j].row;
    end

    assign free_valid[b][DEPTH] = update_cycle & arrival_present[b] & (arrival_cut[b] | arrival_kill[b]);
    assign free_row[b][DEPTH] = {ROW_BITS{update_cycle}} & arrival[b].row;
  end

  // count prunes of the beat
  logic [BANKS-1:0] cut_pruned;
  logic [BANKS-1:0] pair_pruned;
  logic [BANKS*DEPTH-1:0] entry_pruned;

  assign cut_pruned = {BANKS{update_cycle}} & arrival_present & arrival_cut;
  assign pair_pruned = {BANKS{update_cycle}} & arrival_present & ~arrival_cut & arrival_kill;

  for (genvar b = 0; b < BANKS; b++) begin : g_pruned
    assign entry_pruned[b*DEPTH +: DEPTH] = free_valid[b][DEPTH-1:0];
  end

  always_comb begin
    cut_count = '0;
    duplicate_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      cut_count = cut_count + 3'(cut_pruned[b]);
      duplicate_count = duplicate_count + 6'(pair_pruned[b]);
    end
    for (int i = 0; i < BANKS * DEPTH; i++) begin
      duplicate_count = duplicate_count + 6'(entry_pruned[i]);
    end
  end

endmodule
