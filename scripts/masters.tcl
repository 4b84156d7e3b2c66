# ----------------------------------------------------------------------------
# masters.tcl: instance count of every master in a database
# ----------------------------------------------------------------------------

read_db $::env(IN_DB)

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr counts "[$master getName] [$master getType]"
}

dict for {master count} $counts {
    puts "master $master $count"
}
