# ==========================================================================
# write_def.tcl  Write one flow stage's database as DEF
# ==========================================================================
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
