# Azulite-HLE extraction of routed wires

# Run a command, keep its output in a log and pass on the lines that begin with the prefix
proc run_logged {command log_file prefix} {
    set log [open $log_file w]
    set pipe [open |[concat $command [list 2>@1]] r]
    while {[gets $pipe line] >= 0} {
        puts $log $line
        if {[string match "$prefix*" $line]} { puts $line }
    }
    close $log
    if {[catch {close $pipe} message]} {
        error "[lindex $command 0] ended with an error, see $log_file: [lindex [split $message \n] end]"
    }
}

# MD5 sum of a file, which names the DEF that a SPEF file was made from
proc file_md5 {file_name} {
    lindex [exec md5sum $file_name] 0
}

# Extract a routed DEF in a session of its own and write one SPEF file for every corner
# The layout tool's extraction engines read long wires apart from the sign-off, where OpenROAD's
# extraction of the same DEF with the kit set-up's rules gave the sign-off's nets, resistors and slack
# (run record "Extraction correlation"). So that session extracts with OpenROAD's commands, and its
# command stands in EXTRACTION_RUN. Beside the SPEF file, a note keeps the MD5 sum of the DEF.
proc extract_def {def_file spef_file} {
    if {![info exists ::env(EXTRACTION_RUN)]} {
        error "extract_def: no extraction command; the layout runs name it in EXTRACTION_RUN"
    }
    puts "extraction: extracting $def_file"
    set start [clock milliseconds]
    set ::env(EXTRACT_DEF) $def_file
    set ::env(EXTRACT_SPEF) $spef_file
    file delete $spef_file $spef_file.source
    run_logged [concat $::env(EXTRACTION_RUN) [list flow/extract_routed.tcl]] [file rootname $spef_file].extraction.log extraction:
    set fd [open $spef_file.source w]
    puts $fd "def $def_file md5 [file_md5 $def_file]"
    close $fd
    puts [format "extraction: %s in %.1f s" $spef_file [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Write the signal nets of the design with their pins, one net a line, for the annotation check
# Each pin is written as its direction (I, O or B), a colon and its name.
proc write_net_pins {pins_file} {
    set letters {INPUT I OUTPUT O INOUT B}
    set block [ord::get_db_block]
    set fd [open $pins_file w]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set letter [dict get $letters [$iterm getIoType]]
            lappend pins $letter:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [dict get $letters [$bterm getIoType]]:[$bterm getName]
        }
        puts $fd [join [concat [list [$net getName]] $pins] \t]
    }
    close $fd
}

# Fail on a signal net that the SPEF file leaves out or reaches only in part, with the net named
# The timer's count of drivers without a network, or with one that misses a load, must be zero. Drivers
# without a load have nothing to annotate. The timer keeps what it read earlier for a net that a later
# file lacks, so the file is then held against the database's nets and pins as well.
proc check_annotation {spef_file} {
    puts "annotation: checking $spef_file against the database"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "annotation: can't read the timer's count of annotated drivers"
    }
    set block [ord::get_db_block]
    set faults 0
    set loadless 0
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
            set section [expr {$part eq "" ? "unannotated" : "partly annotated"}]
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} continue
        set slash [string last / $name]
        set net NULL
        set inst [expr {$slash > 0 ? [$block findInst [string range $name 0 $slash-1]] : "NULL"}]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $name $slash+1 end]]
            if {$iterm eq "NULL"} {
                error "annotation: can't find the driver $name that the timer lists"
            }
            set net [$iterm getNet]
        } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
            set net [$bterm getNet]
        } else {
            error "annotation: can't find the driver $name that the timer lists"
        }
        set pin_count [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$section eq "unannotated" && $pin_count < 2} {
            incr loadless
            continue
        }
        if {[incr faults] <= 20} {
            puts "annotation: FAIL net [expr {$net eq "NULL" ? $name : [$net getName]}] is $section in the timer, at the driver $name"
        }
    }
    puts "annotation: timer $unannotated drivers without parasitics, $loadless of them without a load, $partial partly annotated"
    if {$faults} {
        error "annotation: $faults nets are unannotated or partly annotated in the timer"
    }

    # Name the lists by the session, since checks in parallel read one stage's file
    set pins_file [file rootname $spef_file].[pid].pins
    write_net_pins $pins_file
    run_logged [list python3 scripts/check_annotation.py --spef $spef_file --pins $pins_file] \
        [file rootname $spef_file].[pid].annotation.log annotation:
    file delete $pins_file
}

# Read a SPEF file for every loaded corner and check that it annotates every signal net
proc read_extracted {spef_file} {
    read_spef $spef_file
    check_annotation $spef_file
}

# Extract the routed wires of the database, read them for every loaded corner and check them
# def_file names a DEF already written from the database as it stands; without it one is written.
proc extract_wires {spef_file {def_file ""}} {
    if {$def_file eq ""} {
        set def_file [file rootname $spef_file].extracted.def
        write_def $def_file
    }
    extract_def $def_file $spef_file
    read_extracted $spef_file
}

# Read the SPEF file that a stage made of its DEF, once its note shows it was made from that DEF
proc read_stage_spef {spef_file def_file} {
    if {![file readable $spef_file.source]} {
        error "extraction: $spef_file has no note of the DEF it was made from"
    }
    set fd [open $spef_file.source]
    set note [string trim [read $fd]]
    close $fd
    if {![regexp {md5 (\S+)$} $note -> md5] || $md5 ne [file_md5 $def_file]} {
        error "extraction: $spef_file was not made from $def_file as it stands ($note)"
    }
    puts "extraction: reading $spef_file, made from $def_file"
    read_extracted $spef_file
}

# Annotate a routed database from the SPEF file that its stage made of its DEF, or else extract it anew
# The final, ECO and route stages write their database and DEF together and extract that DEF, so a check
# on their database reads their file once its note shows that the DEF is unchanged.
proc annotate_routed {database spef_file} {
    set stage_dir [file dirname $database]
    set def_file [file join $stage_dir $::design.def]
    foreach stage_spef [list [file join $stage_dir $::design.slow.spef] [file join $stage_dir $::design.spef]] {
        if {[file readable $stage_spef.source] && [file readable $def_file]} {
            read_stage_spef $stage_spef $def_file
            return
        }
    }
    puts "extraction: $stage_dir holds no extraction of its DEF"
    extract_wires $spef_file
}
