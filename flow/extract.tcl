# Extracts EXTRACT_DB into EXTRACT_OUT.ss.spef and EXTRACT_OUT.ff.spef with
# the kit's calibre-derived OpenRCX rules, max at ss and min at ff. OpenRCX
# rewrites the router's patches in the database it extracts, and a detailed
# route on such a database stopped on non-orthogonal wires (DRT-1010), so
# stages that go on routing extract in a session of their own.
source flow/common.tcl
source flow/settings_back.tcl

foreach name {EXTRACT_DB EXTRACT_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(EXTRACT_DB)
set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 rules
foreach corner {ss ff} {
    extract_parasitics -ext_model_file $rules_folder/$extraction_rules($corner)
    write_spef $::env(EXTRACT_OUT).$corner.spef.tmp
    file rename -force $::env(EXTRACT_OUT).$corner.spef.tmp $::env(EXTRACT_OUT).$corner.spef
}
