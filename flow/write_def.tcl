# Database to DEF, for the tools that can't read it
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
