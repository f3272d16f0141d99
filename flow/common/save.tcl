file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
