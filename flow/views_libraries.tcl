# Libraries and parasitics of the hand-off views

source $::env(FLOW_DIR)/settings.tcl

# The settings' list of Liberty files is kept, and only the folder changes
# to VIEWS_LIB_DIR. The updated kit may hold the files uncompressed, so a
# missing .gz is taken without its suffix. The kit update leaves the SRAM
# views alone, so those are read where they are when the folder lacks them.
rename read_liberty read_kit_liberty
proc read_liberty {args} {
    global macro_masters
    set installed [lindex $args end]
    set file [file join $::env(VIEWS_LIB_DIR) [file tail $installed]]
    if {![file exists $file] && [file extension $file] eq ".gz"} {
        set file [file rootname $file]
    }
    if {![file exists $file] && [file rootname [file tail $installed]] in $macro_masters} {
        set file $installed
    }
    read_kit_liberty {*}[lrange $args 0 end-1] $file
}

# corners as pairs of name and Liberty tag, such as {ss SS} or {ss SS ff FF}
proc read_view_libraries {corner_tags} {
    global corners
    set corners $corner_tags
    read_corner_libraries
}

# routed database with the kit's wire values and parasitics extracted here
proc read_routed_block {} {
    read_db $::env(VIEWS_DB)
    source $::env(VIEWS_SETRC)
    extract_parasitics -ext_model_file $::env(VIEWS_RCX)
}

# Puts our own header in place of the tool's stamp on its first lines, so
# that a committed view names the script and the database it came from.
proc put_header {path header comment} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {[string match "*generated-by:*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set file [open $path w]
    foreach line [split $header \n] {
        puts $file [format $comment $line]
    }
    puts $file [join $lines \n]
    close $file
}
