# Miter netlist with the ring and the SRAMs cut out

proc

# keep only the miter's own assertions and assumptions
chformal -remove t:$check a:src=*dgr_miter.sv* %d
flatten
opt_clean
formalff -declockgate

# cut the SRAMs and share their read data
delete t:fakeram_256x128
connect -set gate.store[0].sram.rd gold.store[0].sram.rd
connect -set gate.store[1].sram.rd gold.store[1].sram.rd
connect -set gate.store[2].sram.rd gold.store[2].sram.rd
connect -set gate.store[3].sram.rd gold.store[3].sram.rd

# cut the ring and share its outputs
delete c:$driver$gold.ring.* c:$driver$gate.ring.*
connect -set gate.ring.settings gold.ring.settings
connect -set gate.ring.settings_valid gold.ring.settings_valid
connect -set gate.ring.chain gold.ring.chain

# free what the cuts left undriven
setundef -undriven -anyseq
opt_clean

# check that every clock gate became a flop enable and that no flop is left on ring_clk
select -assert-none t:$dlatch
select -assert-none w:ring_clk %co:+[CLK] t:* %i

# turn enables and resets into plain flops, so that D is the next state
dffunmap
opt_clean
