# DEF copy of a stage's database
read_db $::env(DATABASE)
write_def $::env(DEF)
