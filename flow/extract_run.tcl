# Has OpenROAD extract a layout as sign-off does (flow/extract.tcl), in two
# runs on one thread each. EXTRACT_EXE names the program. signoff_extract
# writes the session's layout as DEF first; extract_def starts from a DEF.
proc extract_def {def spef} {
    set base [file rootname $spef]
    set log $base.extract.log
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_ODB) $base.extract.odb
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef $log
    set failed 0
    foreach step {import extract} {
        set ::env(EXTRACT_STEP) $step
        if {[catch {exec $::env(EXTRACT_EXE) -exit -no_init -threads 1 $::env(EXTRACT_TCL) >>& $log} message]} {
            set failed 1
            break
        }
    }
    file delete -force $::env(EXTRACT_ODB)
    unset ::env(EXTRACT_DEF) ::env(EXTRACT_ODB) ::env(EXTRACT_SPEF) ::env(EXTRACT_STEP)
    if {$failed || ![file exists $spef] || [catch {exec grep -m1 RCX-0045 $log} counts]} {
        error "extract: no parasitics for $spef, see $log"
    }
    puts "extract: $counts"
}
proc signoff_extract {spef} {
    set def [file rootname $spef].extract.def
    write_def $def
    extract_def $def $spef
    file delete $def
}
