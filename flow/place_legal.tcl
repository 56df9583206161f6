# Global placement legalized as it stands, without the placement repair, for the checks in CI
read_db $::env(EVB_ODB_IN)

detailed_placement -max_displacement {250 100}
optimize_mirroring
check_placement -verbose

write_db $::env(EVB_ODB_OUT)
