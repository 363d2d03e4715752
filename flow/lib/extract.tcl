# OpenRCX extraction of a routed database into a SPEF, in a session of its
# own: timing repair after extract_parasitics in the same session estimates
# the nets it changes from global routes, and stops on nets without them
# (RSZ-0074, run 7). Environment: see common.tcl; also EXTRACT_DB, EXTRACT_SPEF.
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
source [file dirname $::env(SETUP)]/layout.tcl

read_physical
read_timing ss
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
step extract
