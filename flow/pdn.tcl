# ============================================================================
# pdn.tcl : power grid with Metal5 bank straps and TopMetal1 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The banks' periphery (VDD!) and array (VDDARRAY!) share the block's supply
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails join the TopMetal1 straps directly, and the straps are the
# block's supply pins. With one pair every 75 um, each rail's strap meets the
# chip's TopMetal2 straps (one per rail every 150 um) at the IR analysis'
# feed points, on a 75 x 150 um grid.
set strap_pitch $::env(STRAP_PITCH)
set strap_width 3.2

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [expr {$strap_pitch / 4.0}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------
# The banks' supply pins run upright on Metal4, which the core grid never
# reaches. Metal5 straps across each bank pick them up and climb to TopMetal1.
define_pdn_grid -name banks -macro -cells $::env(SRAM) -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}

add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 2.0

add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
