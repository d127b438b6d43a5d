# DEF of a database, for the open tools that draw it
read_db $::env(VIEW_DB)
write_def $::env(VIEW_DEF)
