# EXTRACTION AS SIGN-OFF DOES IT
# OpenROAD extracts the routed layout the way the sign-off's parasitics step
# does: the DEF is read with the flow's LEFs and saved as a database (step
# import), which is read again, its cut layers given the platform's via
# resistances, and extracted with the platform's rules on one thread (step
# extract). Extracted straight after the DEF is read, the same layout gave
# 1.5% fewer coupling capacitances. The router's own extraction gave 15% more
# capacitance and 1.7% less resistance than sign-off's, and read hold at FF up
# to 4 ps better (Design review, Review of run 4B, B1).
# Environment: EXTRACT_STEP, EXTRACT_DEF, EXTRACT_ODB, EXTRACT_SPEF, TECH_LEF,
# SC_LEF, ADDITIONAL_LEFS, PLATFORM_DIR, RCX_RULES.
if {$::env(EXTRACT_STEP) eq "import"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $::env(EXTRACT_DEF)
    write_db $::env(EXTRACT_ODB)
} elseif {$::env(EXTRACT_STEP) eq "extract"} {
    read_db $::env(EXTRACT_ODB)

    # The technology LEF gives the cuts no resistance. The platform's wire
    # settings give them in kilohms, and the cut layers take ohms.
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set settings [read $channel]
    close $channel
    set cuts 0
    foreach {- layer kilohms} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "extract: the platform's cut layer $layer is not in the technology"
        }
        $tech_layer setResistance [expr {1000.0 * $kilohms}]
        incr cuts
    }
    if {$cuts == 0} {
        error "extract: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
    }
    puts "extract: $cuts cut layers given the platform's via resistance"

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(EXTRACT_SPEF)
} else {
    error "extract: unknown step $::env(EXTRACT_STEP)"
}
