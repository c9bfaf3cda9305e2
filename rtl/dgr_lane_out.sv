// Survivor lane output buffer

module dgr_lane_out import dgr_pkg::*; (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_early,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [RECORD_BITS-1:0] read_data,
  input  logic                   out_ready,
  output logic                   out_valid,
  output logic [RECORD_BITS-1:0] out_data,
  output logic [1:0]             occupancy,
  output logic                   transfer
);

  // Occupancy is kept as load and transfer counts. out_ready never reaches a
  // clock-gate enable, because the gates sample their enable about 200 ps
  // ahead of the registers. It selects hold or take in the data path instead.
  logic [1:0] loaded;
  logic [1:0] taken;
  logic [1:0] taken_seen;
  logic       skid_valid;

  assign occupancy = loaded - taken;
  assign skid_valid = occupancy == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
    end else if (load) begin
      loaded <= loaded + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
    end else if (out_ready) begin
      taken <= taken + 2'(out_valid);
    end
  end

  // out_valid falls at the first edge that sees the early reset
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      out_valid <= 1'b0;
    end else if (out_ready || load) begin
      out_valid <= load | skid_valid;
    end
  end

  // transfer strobe for the sent counter, one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_seen <= '0;
    end else begin
      taken_seen <= taken;
    end
  end

  assign transfer = taken != taken_seen;

  // main register drives the lane, skid register catches a stalled load
  logic main_load;
  logic skid_load;
  logic main_hold;
  logic main_clk;
  logic skid_clk;
  logic [RECORD_BITS-1:0] skid_data;

  // Open the main gate whenever the buffer could move a record, and let a
  // stalled lane hold its record through the data path.
  assign main_load = load | skid_valid;
  assign main_hold = out_valid & ~out_ready;
  assign skid_load = load & (occupancy == 2'd1);

  dgr_icg main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  dgr_icg skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (main_hold) begin
      out_data <= out_data;
    end else if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= read_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data;
  end

endmodule
