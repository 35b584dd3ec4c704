read_db $::env(SLICE_WORK)/$::env(HASH_SELECT_STAGE).odb
set block [ord::get_db_block]

# NET NAMES
# The ECO stage named each tap and input buffer's output net after the buffer. Verilog and SPEF keep
# instances and nets in one name space, so such a net takes a suffix, as the top's nets do.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "Nets renamed: $renamed"
write_db $::env(SLICE_WORK)/$::env(HASH_SELECT_STAGE).odb
