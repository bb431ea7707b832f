# Extracted parasitics for a routed database and placement estimates for a placed one. CHECK_SPEF
# names a SPEF to read instead. The caller defines stop.
proc load_parasitics {database corners} {
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
    if {$spef ne ""} {
        if {![file isfile $spef]} {
            stop "parasitics $spef not found"
        }
        read_check_spef $corners $spef
        return "read from $spef"
    }

    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        set_parasitic_estimates
        estimate_parasitics -placement
        return "estimated from placement"
    }

    # SPEF that the flow extracted from this database: the views' for the final one, and the ECO
    # stage's beside its input. A SPEF older than the database belongs to an earlier run.
    set files {}
    foreach corner $corners {
        set candidates [list [file rootname $database].spef]
        if {[file normalize $database] eq [file normalize $::build_dir/7_final.odb]} {
            set candidates [linsert $candidates 0 $::build_dir/views/${::design_top}_$corner.spef]
        }
        foreach candidate $candidates {
            if {[file isfile $candidate] && [file mtime $candidate] >= [file mtime $database]} {
                lappend files $candidate
                break
            }
        }
    }
    if {[llength $files] == [llength $corners]} {
        foreach corner $corners file $files {
            read_spef -corner $corner $file
        }
        check_loaded_parasitics
        return "extracted by the flow ([join [lsort -unique $files] {, }])"
    }

    # Extraction in this session
    # The platform has one set of extraction rules, so one SPEF serves every corner. The
    # extractor leaves a capacitance summary in the working directory, which is removed.
    set work build/checks/parasitics
    file mkdir $work
    set spef $work/[file rootname [file tail $database]]_[pid].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    file delete ${::design_top}.totCap
    if {![file isfile $spef]} {
        stop "extraction of $database wrote no SPEF"
    }
    read_check_spef $corners $spef
    file delete $spef
    return "extracted in this session"
}

proc read_check_spef {corners spef} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    check_loaded_parasitics
}

proc check_loaded_parasitics {} {
    if {[catch {check_parasitics} message]} {
        stop $message
    }
}
