# DEF of a saved stage, for tools that cannot read the database
read_db $::env(KSE_DB)
write_def $::env(KSE_DEF)
