# The placed database as DEF, for readers that cannot open this tool's .odb
read_db placed.odb
write_def placed.def
