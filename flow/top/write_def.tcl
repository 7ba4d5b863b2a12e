# Placed database to DEF

read_db $::env(TOP_DATABASE)
write_def $::env(TOP_DEF)
