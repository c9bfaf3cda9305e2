# layout as DEF for the picture

read_db $::env(DGR_ODB)
write_def $::env(DGR_DEF)
