# ============================================================================
# views_sdc.tcl : self-contained constraints of one mode
# ============================================================================

set design  $::env(DESIGN_NAME)
set out     $::env(VIEWS_OUT)
set mode    $::env(VIEWS_MODE)
set corners {slow typ fast}

# The port-budget helper that the constraints source. Its calls are replaced
# by their results on this layout, so the copy needs no file of the machine.
set helper /opt/signoff/sdc.tcl

read_db $::env(VIEWS_DB)

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
    read_spef -corner $corner $out/${design}_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints as the flow and sign-off read them
# ----------------------------------------------------------------------------
set ::clock_tree_built [expr {$::env(VIEWS_STAGE) eq "routed"}]
set source_file $::env(FLOW_DIR)/constraints/$mode.sdc
read_sdc $source_file

# ----------------------------------------------------------------------------
# Copy with sourced files inlined and helper calls resolved
# ----------------------------------------------------------------------------
# Each call is made again now that the whole file is read. The helper reads
# only clocks, derates, drivers and the tree, which the file sets before its
# first call, so the answer is the one the file got.
proc resolved_lines {path} {
    set handle [open $path]
    set text [read -nonewline $handle]
    close $handle

    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> target]} {
            set target [subst -nocommands $target]
            if {$target eq $::helper} {
                lappend lines "# Port delays count from the reference pins below, the registers nearest"
                lappend lines "# the mean clock arrival of this layout (ideal clocks name no pin)."
            } else {
                lappend lines "# Inlined from [file tail $target]"
                lappend lines {*}[resolved_lines $target]
                lappend lines "# End of [file tail $target]"
            }
            continue
        }

        while {[regexp {\[at_mean_arrival\s+([^\]\s]+)\]} $line call clock]} {
            set words [at_mean_arrival $clock]
            if {[llength $words] == 4} {
                set pin [get_full_name [lindex $words 3]]
                set literal "\[list -clock [lindex $words 1] -reference_pin \[get_pins {$pin}\]\]"
                puts "at_mean_arrival $clock: register clock pin $pin"
            } else {
                set literal "\[list $words\]"
                puts "at_mean_arrival $clock: $words"
            }
            set line [string map [list $call $literal] $line]
        }
        while {[regexp {\[mean_clock_arrival\s+([^\]]+)\]} $line call arguments]} {
            set value [format %.4f [mean_clock_arrival {*}$arguments]]
            puts "mean_clock_arrival $arguments: $value"
            set line [string map [list $call $value] $line]
        }
        lappend lines $line
    }
    return $lines
}

set lines [resolved_lines $source_file]
set leftover [lsearch -all -inline -regexp $lines {^\s*source\s|at_mean_arrival|mean_clock_arrival|clock_arrival::}]
if {[llength $leftover]} {
    utl::error FLW 985 "$mode.sdc keeps lines that need another file: [join $leftover {; }]"
}

# Mean arrival of each clock at every corner, for the record
set means {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner $corners {
        lappend means [format "#   %-10s %-5s %8.4f ns" $name $corner [mean_clock_arrival $name $corner]]
    }
}

set handle [open $out/${design}_$mode.sdc w]
puts $handle "# Written by flow/views_sdc.tcl from constraints/$mode.sdc for [file tail $::env(VIEWS_DB)]."
puts $handle "# Mean clock arrival at the registers (0 with ideal clocks):"
puts $handle [join $means "\n"]
puts $handle ""
puts $handle [join $lines "\n"]
close $handle
