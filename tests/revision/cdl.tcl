read_db $::env(REVISION_INPUT)
write_cdl -masters $::env(REVISION_MASTERS) $::env(REVISION_OUTPUT)
