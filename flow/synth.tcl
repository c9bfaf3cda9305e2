# dgr synthesis

# Restrict mapping to LVT logic and RVT flops. SLVT is left to timing repair,
# which keeps it well under the specification's share of instances.
set lvt_only {A*_ASAP7_75t_R B*_ASAP7_75t_R C*_ASAP7_75t_R F*_ASAP7_75t_R H*_ASAP7_75t_R
  IN*_ASAP7_75t_R M*_ASAP7_75t_R N*_ASAP7_75t_R O*_ASAP7_75t_R X*_ASAP7_75t_R
  D*_ASAP7_75t_L S*_ASAP7_75t_L *_ASAP7_75t_SL}
set ::env(DONT_USE_CELLS) [concat $::env(DONT_USE_CELLS) $lvt_only]

source $::env(SCRIPTS_DIR)/synth.tcl

# report cells by module
tee -o $::env(REPORTS_DIR)/synth_units.txt stat -top $::env(DESIGN_NAME)
