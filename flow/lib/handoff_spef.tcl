# Hand-off parasitics of a routed level: OpenRCX on its final database. The
# kit has one rules file, so the level is extracted once and the same
# parasitics are written under each corner's name (<block>_SS.spef, _TT, _FF).
# Environment: see common.tcl; also VIEW_DB, VIEW_DIR.
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
source [file dirname $::env(SETUP)]/layout.tcl
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_physical
read_db $::env(VIEW_DB)
step load

extract_parasitics -ext_model_file $rcx_rules
step extract

foreach corner $corners {
  write_spef $view_dir/${block}_[string toupper $corner].spef
}
step write
