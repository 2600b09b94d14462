source flow/dar_part/settings.tcl

# Stages from the clock tree on time the slow and the fast corner together.
if {[info exists stage_corners]} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}
read_db $results_dir/$previous_stage.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
