# Writes a stage's database as DEF, for the open tools and the floorplan check
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
