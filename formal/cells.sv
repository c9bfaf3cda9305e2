// Cell models for the proofs

// Clock gate, latch open while CLK is low. formalff -declockgate turns the
// flops behind it into enable flops on clk.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// SRAM macro, cut out of the proof and replaced by read data that is shared by
// the two designs of the miter
(* blackbox *)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule
