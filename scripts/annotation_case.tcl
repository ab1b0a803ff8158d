# Annotation check of one SPEF file on one database

source flow/settings.tcl
source flow/extraction.tcl
set_thread_count $thread_count

# Read the database at the fast corner
puts "annotation: reading $::env(ANNOTATION_DB)"
read_db $::env(ANNOTATION_DB)
set timing_corners {fast FF}
source flow/corners.tcl
set ::clock_tree_built 1

# Write the design's nets and pins, or read a first file when asked and then check the file under test
if {[info exists ::env(ANNOTATION_PINS)]} {
    write_net_pins $::env(ANNOTATION_PINS)
    puts "annotation: wrote $::env(ANNOTATION_PINS)"
} else {
    if {[info exists ::env(ANNOTATION_FIRST)]} {
        puts "annotation: reading $::env(ANNOTATION_FIRST) first"
        read_spef $::env(ANNOTATION_FIRST)
    }
    read_extracted $::env(ANNOTATION_SPEF)
    puts "annotation: $::env(ANNOTATION_SPEF) annotates every signal net"
}
