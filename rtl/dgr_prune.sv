// dgr prune network

module dgr_prune
  import dgr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic phase_e,
  input  logic scan_en,
  input  logic [2:0] share_min,
  input  logic [BANKS-1:0] arrival_valid,
  input  cand_t [BANKS-1:0] arrival,
  input  logic [BANKS-1:0][DEPTH-1:0] entry_valid,
  input  cand_t [BANKS-1:0][DEPTH-1:0] entry,
  output logic [BANKS-1:0][DEPTH-1:0] entry_kill,
  output logic [BANKS-1:0] arrival_kill
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int TAG_BITS = BANK_BITS + ROW_BITS;
  localparam int DOF_CODES = 5;

  // scale a chi-square by the dof of the other candidate
  function automatic logic [PRODUCT_BITS-1:0] product(
    input logic [CHI_BITS-1:0] chi,
    input logic [CHI3_BITS-1:0] chi3,
    input logic [DOF_CODES-1:1] dof
  );
    logic [PRODUCT_BITS-1:0] times2;
    logic [PRODUCT_BITS-1:0] times4;
    logic [PRODUCT_BITS-1:0] times6;
    logic [PRODUCT_BITS-1:0] times8;
    times2 = PRODUCT_BITS'({chi, 1'b0});
    times4 = PRODUCT_BITS'({chi, 2'b0});
    times6 = PRODUCT_BITS'({chi3, 1'b0});
    times8 = PRODUCT_BITS'({chi, 3'b0});
    product = ({PRODUCT_BITS{dof[1]}} & times2)
            | ({PRODUCT_BITS{dof[2]}} & times4)
            | ({PRODUCT_BITS{dof[3]}} & times6)
            | ({PRODUCT_BITS{dof[4]}} & times8);
  endfunction

  // count shared stubs against the threshold
  function automatic logic shares(
    input logic [LAYERS-1:0] x_mask,
    input logic [LAYERS-1:0][STUB_BITS-1:0] x_stub,
    input logic [LAYERS-1:0] y_mask,
    input logic [LAYERS-1:0][STUB_BITS-1:0] y_stub,
    input logic [2:0] threshold
  );
    logic [2:0] count;
    logic match;
    count = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      match = x_mask[layer] & y_mask[layer] & (x_stub[layer] == y_stub[layer]);
      count = count + 3'(match);
    end
    shares = count >= threshold;
  endfunction

  // decide whether x loses the pair (x, y)
  // A dof-0 candidate loses to any other. Two dof-0 candidates both have products of 0,
  // so the tag decides between them.
  function automatic logic loses(
    input logic [CHI_BITS-1:0] x_chi,
    input logic [CHI3_BITS-1:0] x_chi3,
    input logic [DOF_CODES-1:0] x_dof,
    input logic [TAG_BITS-1:0] x_tag,
    input logic [CHI_BITS-1:0] y_chi,
    input logic [CHI3_BITS-1:0] y_chi3,
    input logic [DOF_CODES-1:0] y_dof,
    input logic [TAG_BITS-1:0] y_tag
  );
    logic [PRODUCT_BITS-1:0] x_product;
    logic [PRODUCT_BITS-1:0] y_product;
    x_product = product(x_chi, x_chi3, y_dof[DOF_CODES-1:1]);
    y_product = product(y_chi, y_chi3, x_dof[DOF_CODES-1:1]);
    if (x_dof[0] != y_dof[0]) begin
      loses = x_dof[0];
    end else if (x_product != y_product) begin
      loses = x_product > y_product;
    end else begin
      loses = x_tag > y_tag;
    end
  endfunction

  // decode dof once per candidate
  logic [BANKS-1:0][DOF_CODES-1:0] arrival_dof;
  logic [BANKS-1:0][DEPTH-1:0][DOF_CODES-1:0] entry_dof;

  for (genvar b = 0; b < BANKS; b++) begin : g_decode
    for (genvar code = 0; code < DOF_CODES; code++) begin : g_code
      assign arrival_dof[b][code] = arrival[b].dof_half == 3'(code);
      for (genvar j = 0; j < DEPTH; j++) begin : g_entry
        assign entry_dof[b][j][code] = entry[b][j].dof_half == 3'(code);
      end
    end
  end

  // compare every arrival with every window entry
  logic [BANKS-1:0][BANKS-1:0][DEPTH-1:0] arrival_loses;
  logic [BANKS-1:0][BANKS-1:0][DEPTH-1:0] entry_loses;

  for (genvar a = 0; a < BANKS; a++) begin : g_arrival
    for (genvar b = 0; b < BANKS; b++) begin : g_column
      for (genvar j = 0; j < DEPTH; j++) begin : g_entry
        logic live;
        logic duplicate;
        logic first_loses;
        assign live = arrival_valid[a] & entry_valid[b][j];
        assign duplicate = shares(arrival[a].mask, arrival[a].stub, entry[b][j].mask, entry[b][j].stub, share_min);
        assign first_loses = loses(
          arrival[a].chi, arrival[a].chi3, arrival_dof[a], {BANK_BITS'(a), arrival[a].row},
          entry[b][j].chi, entry[b][j].chi3, entry_dof[b][j], {BANK_BITS'(b), entry[b][j].row}
        );
        assign arrival_loses[a][b][j] = live & duplicate & first_loses;
        assign entry_loses[a][b][j] = live & duplicate & ~first_loses;
      end
    end
  end

  // compare the arrivals with each other
  logic [BANKS-1:0][BANKS-1:0] rival_loses;

  for (genvar a = 0; a < BANKS; a++) begin : g_first
    assign rival_loses[a][a] = 1'b0;
    for (genvar c = a + 1; c < BANKS; c++) begin : g_second
      logic live;
      logic duplicate;
      logic first_loses;
      assign live = arrival_valid[a] & arrival_valid[c];
      assign duplicate = shares(arrival[a].mask, arrival[a].stub, arrival[c].mask, arrival[c].stub, share_min);
      assign first_loses = loses(
        arrival[a].chi, arrival[a].chi3, arrival_dof[a], {BANK_BITS'(a), arrival[a].row},
        arrival[c].chi, arrival[c].chi3, arrival_dof[c], {BANK_BITS'(c), arrival[c].row}
      );
      assign rival_loses[a][c] = live & duplicate & first_loses;
      assign rival_loses[c][a] = live & duplicate & ~first_loses;
    end
  end

  // register pair results at E edges
  logic pair_enable;
  logic pair_clk;
  logic [BANKS-1:0][BANKS-1:0][DEPTH-1:0] arrival_loses_q;
  logic [BANKS-1:0][BANKS-1:0][DEPTH-1:0] entry_loses_q;
  logic [BANKS-1:0][BANKS-1:0] rival_loses_q;

  // The gate also opens in reset, so that the pair registers clear whatever the phase.
  assign pair_enable = phase_e | rst;

  dgr_icg pair_gate (
    .clk(clk),
    .enable(pair_enable),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      arrival_loses_q <= '0;
      entry_loses_q <= '0;
      rival_loses_q <= '0;
    end else begin
      arrival_loses_q <= arrival_loses;
      entry_loses_q <= entry_loses;
      rival_loses_q <= rival_loses;
    end
  end

  // reduce pair results to kills
  for (genvar b = 0; b < BANKS; b++) begin : g_entry_kill
    for (genvar j = 0; j < DEPTH; j++) begin : g_entry
      logic [BANKS-1:0] beaten;
      for (genvar a = 0; a < BANKS; a++) begin : g_arrival
        assign beaten[a] = entry_loses_q[a][b][j];
      end
      assign entry_kill[b][j] = |beaten;
    end
  end

  for (genvar a = 0; a < BANKS; a++) begin : g_arrival_kill
    assign arrival_kill[a] = (|arrival_loses_q[a]) | (|rival_loses_q[a]);
  end

endmodule
