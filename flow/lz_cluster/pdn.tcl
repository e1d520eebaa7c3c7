source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set sites [bump_sites [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] [engine_centres]]
set first_column [lindex $sites 0 1]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell areas: rails, M5 and M6 straps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513

# whole die: M7 over partitions and cell areas, M8 and M9 mesh to the bumps.
# The solver draws each engine's current from its M6 pins where they cross the M7 strap nearest
# its centre, so that current crosses M8 sideways to the nearest bump column of each net: with M8
# at 1.6 um on a 12 um pitch and one 1.6 um M9 strap a column, the drop read 4.64% on VDD and
# 4.99% on VSS on the routed top of 98bfb5d. M8, which carries only supply, now takes the
# layer's widest strap (2.0 um) at the 1.0 um spacing that wide M8 needs, and each bump lands on
# three M9 straps of its net. On the routed top of 16f3458, M8 straps at 1.8 um read 2.47% on VSS,
# and the same grid with 2.0 um straps 2.40% (the sign-off drop script, run on a changed copy).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
# three M9 straps of 1.8 um under each bump column, 5 um apart: the grid generator dropped the
# middle strap of a group at 3 um
foreach shift {-5.0 0.0 5.0} {
  add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing [expr {$bump_pitch / 2.0 - 1.8}] \
    -pitch $bump_pitch -offset [expr {$first_column - $core_x + $shift}] -starts_with POWER
}

# the default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# staging banks: core M5 straps cross their M4 supply pins
define_pdn_grid -name staging_banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid staging_banks -layers {M4 M5}

# partitions: M7 straps land on their M6 supply pins
define_pdn_grid -name partitions -macro -cells lz_engine -voltage_domains CORE \
  -orient {R0 MX} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

