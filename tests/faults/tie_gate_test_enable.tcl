# Deliberate test bug: ties the test enable of one clock gate low again, as synthesis leaves it
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
        break
    }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_test_enable_tie]
set low [odb::dbNet_create $block fault_test_enable_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
write_db $::env(DAMAGE_DB)
puts "tied the SE pin of [$gate getName] low"
exit
