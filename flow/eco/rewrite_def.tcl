# A layout read from its DEF with the given LEFs, a block's new abstract among them, and written again
# LEFS, DEF, OUT

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
write_def $::env(OUT)
