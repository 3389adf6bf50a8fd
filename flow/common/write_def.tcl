# DEF for sign-off and the open tools, which can't read this database
read_db $::env(CHECK_DB)
write_def $::env(DEF_FILE)
