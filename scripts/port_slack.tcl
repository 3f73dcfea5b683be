# ============================================================================
# port_slack.tcl : worst slack through each group of ports, one corner
# ============================================================================
# Gives the figures of the port-timing table in the integration notes: the
# worst setup (max) and hold (min) slack of the paths from each group of
# inputs and to each group of outputs, and the recovery slack from each
# reset pin. It reads the final database with the parasitics that the
# sign-off command extracted, so its figures are those of that run.
#
# One corner a session: with several corners loaded, clock latencies mix.
#
# Environment:
#   PORT_SLACK_DB      final database (.odb)
#   PORT_SLACK_LIBS    Liberty files of the corner
#   PORT_SLACK_SPEF    the corner's parasitics
#   PORT_SLACK_SDC     the mode's constraints
#   PORT_SLACK_CORNER  name printed on each line
#
# Output, one line a group:  corner  group  setup_ns  hold_ns
# A group with no timed path fails the script (error PSL 1).

foreach name {PORT_SLACK_DB PORT_SLACK_LIBS PORT_SLACK_SPEF PORT_SLACK_SDC PORT_SLACK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "port_slack.tcl: $name is not set"
        exit 2
    }
}

foreach lib $::env(PORT_SLACK_LIBS) {
    read_liberty $lib
}
read_db $::env(PORT_SLACK_DB)
read_spef $::env(PORT_SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SLACK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Groups: name, direction, port patterns
# ----------------------------------------------------------------------------
set groups {
    rx1_*       from {rx1_*}
    rx2_*       from {rx2_*}
    ref*        from {ref1_* ref2_*}
    out*        to   {out1_* out2_*}
    ring_in_*   from {ring_in_*}
    ring_out_*  to   {ring_out_*}
    scan_in     from {scan_in*}
    scan_out    to   {scan_out*}
    rst_n       from {rst_n}
    ring_rst_n  from {ring_rst_n}
}

# Worst slack of the paths through the ports, or "none"
proc worst_slack {side direction ports} {
    set ends [sta::find_timing_paths -$direction $ports -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst none
    foreach end $ends {
        set slack [$end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    return [format %.3f [expr {$worst * 1e9}]]
}

set corner $::env(PORT_SLACK_CORNER)
set failed 0
foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        puts stderr "port_slack.tcl: no port matches $patterns"
        set failed 1
        continue
    }
    set setup [worst_slack max $direction $ports]
    set hold  [worst_slack min $direction $ports]
    if {$setup eq "none"} {
        puts stderr "port_slack.tcl: no timed path through $group"
        set failed 1
    }
    puts [format "%-6s %-12s %10s %10s" $corner $group $setup $hold]
}
if {$failed} {
    utl::error PSL 1 "port_slack.tcl: a group has no timed path"
}
