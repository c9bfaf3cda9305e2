// Duplicate and ghost resolver

module dgr import dgr_pkg::*; (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [LANES-1:0]             in_valid,
  input  logic [LANES*RECORD_BITS-1:0] in_data,
  output logic [LANES-1:0]             in_ready,
  output logic [LANES-1:0]             out_valid,
  output logic [LANES*RECORD_BITS-1:0] out_data,
  input  logic [LANES-1:0]             out_ready,
  input  logic                         ring_in,
  input  logic                         ring_shift,
  input  logic                         ring_capture,
  input  logic                         ring_update,
  output logic                         ring_out,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [8:0]                   scan_in,
  output logic [8:0]                   scan_out
);

  // resets
  logic rst_early;
  logic rst;
  logic ring_rst_early;
  logic ring_rst;

  dgr_reset_sync main_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_early(rst_early)
  );

  dgr_reset_sync ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_early(ring_rst_early)
  );

  // The main domain keeps its own copy of the ring reset, because it must
  // not act on the ring's toggles before the ring's reset has cleared them.
  logic ring_held;

  dgr_reset_sync ring_reset_main (
    .clk(clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_early(ring_held)
  );

  // Register the early resets once more before they fan out, so that the
  // lane handshakes fall one edge ahead of the rest of the logic.
  always_ff @(posedge clk) begin
    rst <= rst_early;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_rst_early;
  end

  // beat phase
  logic phase_e;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_e <= 1'b0;
    end else begin
      phase_e <= ~phase_e;
    end
  end

  // settings and counters
  settings_t  settings;
  logic       settings_valid;
  logic [2:0] accepted_count;
  logic [2:0] cut_count;
  logic [5:0] duplicate_count;
  logic [LANES-1:0] transfer;

  dgr_ring ring (
    .clk(clk),
    .rst(rst),
    .ring_held(ring_held),
    .phase_e(phase_e),
    .scan_en(scan_en),
    .ring_clk(ring_clk),
    .ring_rst_early(ring_rst_early),
    .ring_rst(ring_rst),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .accepted_count(accepted_count),
    .cut_count(cut_count),
    .duplicate_count(duplicate_count),
    .transfer(transfer),
    .settings(settings),
    .settings_valid(settings_valid)
  );

  // input lanes and pre-stage
  logic [BANKS-1:0]                  bank_has_one;
  logic [BANKS-1:0]                  bank_has_two;
  logic [BANKS-1:0][ROW_BITS-1:0]    bank_next_free;
  logic [BANKS-1:0]                  alloc;
  logic [BANKS-1:0][RECORD_BITS-1:0] write_data;
  logic [BANKS-1:0]                  arrival_present;
  logic [BANKS-1:0]                  arrival_cut;
  cand_t [BANKS-1:0]                 arrival;
  logic                              drain;

  dgr_lane_in lane_in (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .phase_e(phase_e),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .cut(settings.cut),
    .drain_idle(settings.drain_idle),
    .settings_valid(settings_valid),
    .bank_has_one(bank_has_one),
    .bank_has_two(bank_has_two),
    .bank_next_free(bank_next_free),
    .alloc(alloc),
    .write_data(write_data),
    .arrival_present(arrival_present),
    .arrival_cut(arrival_cut),
    .arrival(arrival),
    .drain(drain),
    .accepted_count(accepted_count)
  );

  // prune network and window
  logic [BANKS-1:0][DEPTH-1:0]              entry_valid;
  cand_t [BANKS-1:0][DEPTH-1:0]             entry;
  logic [BANKS-1:0][DEPTH-1:0]              entry_kill;
  logic [BANKS-1:0]                         arrival_kill;
  logic [BANKS-1:0]                         evict_valid;
  logic [BANKS-1:0][ROW_BITS-1:0]           evict_row;
  logic [BANKS-1:0][DEPTH:0]                free_valid;
  logic [BANKS-1:0][DEPTH:0][ROW_BITS-1:0]  free_row;
  logic [BANKS-1:0]                         arrival_valid;

  assign arrival_valid = arrival_present & ~arrival_cut;

  dgr_prune prune (
    .clk(clk),
    .rst(rst),
    .phase_e(phase_e),
    .scan_en(scan_en),
    .share_min(settings.share_min),
    .arrival_valid(arrival_valid),
    .arrival(arrival),
    .entry_valid(entry_valid),
    .entry(entry),
    .entry_kill(entry_kill),
    .arrival_kill(arrival_kill)
  );

  dgr_window window (
    .clk(clk),
    .rst(rst),
    .phase_e(phase_e),
    .scan_en(scan_en),
    .arrival_present(arrival_present),
    .arrival_cut(arrival_cut),
    .arrival(arrival),
    .drain(drain),
    .entry_kill(entry_kill),
    .arrival_kill(arrival_kill),
    .entry_valid(entry_valid),
    .entry(entry),
    .evict_valid(evict_valid),
    .evict_row(evict_row),
    .free_valid(free_valid),
    .free_row(free_row),
    .cut_count(cut_count),
    .duplicate_count(duplicate_count)
  );

  // store banks and survivor lanes, lane b serving bank b
  for (genvar b = 0; b < BANKS; b++) begin : store
    logic                   sram_ce;
    logic                   sram_we;
    logic [ROW_BITS-1:0]    sram_addr;
    logic [RECORD_BITS-1:0] read_data;
    logic                   read_done;
    logic [1:0]             occupancy;

    dgr_bank #(
      .BANK(b)
    ) bank (
      .clk(clk),
      .rst(rst),
      .phase_e(phase_e),
      .alloc(alloc),
      .evict_valid(evict_valid),
      .evict_row(evict_row),
      .free_valid(free_valid),
      .free_row(free_row),
      .occupancy(occupancy),
      .next_free(bank_next_free[b]),
      .has_one(bank_has_one[b]),
      .has_two(bank_has_two[b]),
      .sram_ce(sram_ce),
      .sram_we(sram_we),
      .sram_addr(sram_addr),
      .read_done(read_done)
    );

    dgr_sram_bank sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(sram_ce),
      .we(sram_we),
      .addr(sram_addr),
      .wd(write_data[b]),
      .rd(read_data)
    );

    dgr_lane_out lane_out (
      .clk(clk),
      .rst(rst),
      .rst_early(rst_early),
      .scan_en(scan_en),
      .load(read_done),
      .read_data(read_data),
      .out_ready(out_ready[b]),
      .out_valid(out_valid[b]),
      .out_data(out_data[b * RECORD_BITS +: RECORD_BITS]),
      .occupancy(occupancy),
      .transfer(transfer[b])
    );
  end

  // scan chains are stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // The registers hold no function before the first reset, nor from a shift
  // until the next reset, so the bank checks wait for a reset.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (rst) begin
      checks_on <= 1'b1;
    end
  end

endmodule
