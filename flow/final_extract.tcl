# Replaces the final report's SPEF with one extracted from 6_final.def as
# sign-off extracts it. The router's own is kept as 6_final_router.spef.
source [file join [file dirname [file normalize [info script]]] extract_run.tcl]
set spef $::env(RESULTS_DIR)/6_final.spef
file rename -force $spef $::env(RESULTS_DIR)/6_final_router.spef
extract_def $::env(RESULTS_DIR)/6_final.def $spef
