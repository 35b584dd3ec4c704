read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# ONE SCAN HOP OPEN
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(BAD_ODB)
