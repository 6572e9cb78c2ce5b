source flow/common.tcl

# Each committed mode SDC, as sign-off reads it, must match every name and
# leave no endpoint unconstrained on this stage's database
set stage $::env(STAGE)
set mode $::env(MODE)
read_views
read_db $build/$stage.odb
read_constraints [set sdc_$mode] 0
check_constraints $stage.$mode
