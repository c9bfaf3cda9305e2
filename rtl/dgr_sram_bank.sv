// Store bank macros

module dgr_sram_bank import dgr_pkg::*; (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   ce,
  input  logic                   we,
  input  logic [ROW_BITS-1:0]    addr,
  input  logic [RECORD_BITS-1:0] wd,
  output logic [RECORD_BITS-1:0] rd
);

  localparam int HALF = RECORD_BITS / 2;

  logic enable;

  // hold the macros off during scan shift
  assign enable = ce & ~scan_en;

  // record bits 127:0
  fakeram_256x128 macro0 (
    .rd_out(rd[HALF-1:0]),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wd[HALF-1:0]),
    .clk(clk),
    .ce_in(enable)
  );

  // record bits 255:128
  fakeram_256x128 macro1 (
    .rd_out(rd[RECORD_BITS-1:HALF]),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wd[RECORD_BITS-1:HALF]),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
