// Control ring, settings and counters

module dgr_ring import dgr_pkg::*; (
  input  logic             clk,
  input  logic             rst,
  input  logic             ring_held,
  input  logic             phase_e,
  input  logic             scan_en,
  input  logic             ring_clk,
  input  logic             ring_rst_early,
  input  logic             ring_rst,
  input  logic             ring_in,
  input  logic             ring_shift,
  input  logic             ring_capture,
  input  logic             ring_update,
  output logic             ring_out,
  input  logic [2:0]       accepted_count,
  input  logic [2:0]       cut_count,
  input  logic [5:0]       duplicate_count,
  input  logic [LANES-1:0] transfer,
  output settings_t        settings,
  output logic             settings_valid
);

  // toggles between the domains
  logic      update_toggle;
  logic      capture_toggle;
  logic      snapshot_toggle;
  logic      reload_toggle;
  logic      update_sync;
  logic      capture_sync;
  logic      snapshot_sync;
  logic      reload_sync;
  counters_t snapshot;

  dgr_sync #(
    .WIDTH(2)
  ) main_sync (
    .clk(clk),
    .d({capture_toggle, update_toggle}),
    .q({capture_sync, update_sync})
  );

  dgr_sync #(
    .WIDTH(2)
  ) ring_sync (
    .clk(ring_clk),
    .d({reload_toggle, snapshot_toggle}),
    .q({reload_sync, snapshot_sync})
  );

  // ring side requests
  logic [CHAIN_BITS-1:0] chain;
  settings_t             shadow;
  logic                  live;
  logic                  booted;
  logic                  snapshot_seen;
  logic                  reload_seen;
  logic                  outstanding;
  logic                  answer;
  logic                  accept_capture;
  logic                  cancel;
  logic                  load_snapshot;
  logic                  flip;

  assign outstanding = capture_toggle != snapshot_sync;
  assign answer = snapshot_sync != snapshot_seen && snapshot_sync == capture_toggle;
  assign accept_capture = ring_capture & ~outstanding;
  assign cancel = ring_shift | ring_update;
  assign load_snapshot = answer & live & ~cancel;

  // A main reset asserted with the ring reset flips the reload toggle while
  // the ring reset is still in its synchronizer. Hold off reload answers from
  // the early reset on, so that the main domain waits for the boot flip and
  // never copies the settings from before the ring reset.
  logic reload_request;

  assign reload_request = ~ring_rst_early & (reload_sync != reload_seen);

  // An update, a reload request and the boot flip at one edge flip the
  // update toggle once.
  assign flip = ring_update | reload_request | ~booted;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      update_toggle <= 1'b0;
      capture_toggle <= 1'b0;
      live <= 1'b0;
      booted <= 1'b0;
    end else begin
      update_toggle <= update_toggle ^ flip;
      capture_toggle <= capture_toggle ^ accept_capture;
      live <= ~cancel & (accept_capture | (live & ~answer));
      booted <= 1'b1;
    end
  end

  // records of the other side's toggles
  always_ff @(posedge ring_clk) begin
    snapshot_seen <= snapshot_sync;
    reload_seen <= reload_sync;
  end

  // chain
  logic chain_load;
  logic chain_clk;

  assign chain_load = ring_rst | ring_shift | load_snapshot;

  dgr_icg chain_gate (
    .clk(ring_clk),
    .enable(chain_load),
    .scan_en(scan_en),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (ring_rst) begin
      chain <= '0;
    end else if (ring_shift) begin
      chain <= {ring_in, chain[CHAIN_BITS-1:1]};
    end else begin
      chain <= {snapshot, shadow};
    end
  end

  assign ring_out = chain[0];

  // shadow
  logic shadow_load;
  logic shadow_clk;

  assign shadow_load = ring_rst | ring_update;

  dgr_icg shadow_gate (
    .clk(ring_clk),
    .enable(shadow_load),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (ring_rst) begin
      shadow <= SETTINGS_DEFAULT;
    end else begin
      shadow <= chain[SETTINGS_BITS-1:0];
    end
  end

  // settings copy at E edges on an update toggle change
  logic update_seen;
  logic copy;
  logic settings_clk;

  // Copy nothing while the ring reset pin is low, but keep following the
  // toggle at E edges. Until the ring's own reset acts the toggle can hold
  // any value, and the ring's reset entry would otherwise count as an update.
  assign copy = ~rst & ~ring_held & phase_e & (update_sync != update_seen);

  always_ff @(posedge clk) begin
    if (rst || phase_e) begin
      update_seen <= update_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settings_valid <= 1'b0;
    end else if (copy) begin
      settings_valid <= 1'b1;
    end
  end

  dgr_icg settings_gate (
    .clk(clk),
    .enable(copy),
    .scan_en(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings <= shadow;
  end

  // reload request after a main reset
  always_ff @(posedge clk) begin
    if (rst) begin
      reload_toggle <= 1'b0;
    end else begin
      reload_toggle <= 1'b1;
    end
  end

  // counters
  counters_t             counters;
  logic [2:0]            transfer_count;

  always_comb begin
    transfer_count = '0;
    for (int i = 0; i < LANES; i++) begin
      transfer_count = transfer_count + 3'(transfer[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counters <= '0;
    end else begin
      if (!phase_e) begin
        counters.accepted <= counters.accepted + COUNT_BITS'(accepted_count);
        counters.cut <= counters.cut + COUNT_BITS'(cut_count);
        counters.duplicate <= counters.duplicate + COUNT_BITS'(duplicate_count);
      end
      counters.sent <= counters.sent + COUNT_BITS'(transfer_count);
    end
  end

  // The snapshot toggle doubles as the record of the capture toggle. It
  // follows the synchronized toggle in reset too, so a capture made during a
  // main reset is answered with the counters as they stand.
  logic snapshot_load;
  logic snapshot_clk;

  assign snapshot_load = capture_sync != snapshot_toggle;

  always_ff @(posedge clk) begin
    snapshot_toggle <= capture_sync;
  end

  dgr_icg snapshot_gate (
    .clk(clk),
    .enable(snapshot_load),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

endmodule
