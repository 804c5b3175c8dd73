# ==========================================================================
# def_to_db.tcl  Read a DEF with the kit's views, write the database
# ==========================================================================
source [file join [file dirname [info script]] kit.tcl]
read_kit_lef
read_def $::env(STAGE_DEF)
write_db $::env(STAGE_DB)
