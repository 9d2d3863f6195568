# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# Pitches are those of one net, with VDD and VSS alternating at half of it. M8
# lies over M6 at the same pitch, so that current drops straight through M7.
# M8 straps of a micron or more need a micron between them on long runs, which
# caps their width at 1.12 um at this pitch.
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.84 -pitch 1.92 -offset 0.48
# PDN_M6_PITCH (um) gives a design that needs M6's tracks for signals fewer
# straps; VDD and VSS stay at half the pitch
set m6_pitch [expr {[info exists ::env(PDN_M6_PITCH)] && $::env(PDN_M6_PITCH) ne "" ? $::env(PDN_M6_PITCH) : 4.32}]
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] -pitch $m6_pitch -offset 1.08
add_pdn_stripe -grid block -layer M7 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid block -layer M8 -width 1.12 -spacing 1.04 -pitch 4.32 -offset 1.08
# M9 runs out to the north and south edges of the die, where the parent's own
# M9 meets it; the block is fed only there.
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.16 -extend_to_boundary
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so V6 and V8
# get an explicit cut pitch. V6 keeps square cuts rather than the kit's bar
# cuts for 0.288 um straps, which have not been through the router's checker.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078 -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# macros
# The block's M5 straps cross every macro's M4 supply pins.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macros} {
    lappend macros [$master getName]
  }
}
# PDN_MACRO_ORIENT names the orientations that a build places its SRAMs in
set orients [expr {[info exists ::env(PDN_MACRO_ORIENT)] ? $::env(PDN_MACRO_ORIENT) : {R0 MY}}]
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macros \
    -orient $orients -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macro -layers {M4 M5}
