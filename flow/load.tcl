# Reads the database of an earlier stage with its constraints
source flow/setup.tcl
read_db $build/$::env(STAGE_INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
