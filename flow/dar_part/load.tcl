source flow/dar_part/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results_dir/$previous_stage.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
