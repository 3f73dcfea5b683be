# ============================================================================
# boundary_diodes.tcl : antenna diodes on the nets that reach a pin
# ============================================================================
# Gives the boundary row of the antenna table in the integration notes: for
# each group of signal pins, how many pin nets carry antenna diodes inside
# the block and how many diodes they carry.
#
# Environment:
#   BOUNDARY_DB  final database (.odb)
#
# Output: one line a group (group, pins, pin nets with diodes, diodes), then
# the totals.

if {![info exists ::env(BOUNDARY_DB)]} {
    puts stderr "boundary_diodes.tcl: BOUNDARY_DB is not set"
    exit 2
}
read_db $::env(BOUNDARY_DB)
set block [ord::get_db_block]

# Group of a pin: its name up to the bus index, less the stream field
proc group_of {name} {
    regsub {\[.*$} $name {} name
    regsub {_(tvalid|tdata|valid|data)$} $name {} name
    return $name
}

array set pins {}
array set with {}
array set diodes {}
set total_pins 0
set total_nets 0
set total_diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set group [group_of [$bterm getName]]
    incr pins($group)
    incr total_pins
    if {![info exists with($group)]} {
        set with($group) 0
        set diodes($group) 0
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    if {$count} {
        incr with($group)
        incr diodes($group) $count
        incr total_nets
        incr total_diodes $count
    }
}

puts [format "%-16s %6s %10s %8s" group pins "with diode" diodes]
foreach group [lsort [array names pins]] {
    puts [format "%-16s %6d %10d %8d" $group $pins($group) $with($group) $diodes($group)]
}
puts [format "%-16s %6d %10d %8d" total $total_pins $total_nets $total_diodes]
