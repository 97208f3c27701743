# DEF of a routed ECO round, for the extraction that sign-off makes

read_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
