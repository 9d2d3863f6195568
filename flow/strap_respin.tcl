set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# VDD vias from M5 to M6 over the SRAMs
# Over each SRAM the VDD rows within 8.64 um of the north edge lose their M5 to
# M6 vias, so that its top pins are fed along the M5 straps from the row below.
# The drop analysis joins all pins of an SRAM in one node, and with these rows
# each SRAM took most of its current from the north strap ends above it (1.40
# mA at x = 128.52 um). VSS ends are balanced north to south and are left.
set net [$block findNet VDD]
set edge [[$block getDieArea] yMax]
set window [expr {round(8.64 * $dbu)}]
set macros 0
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set outline [$inst getBBox]
  set rows {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} {
        continue
      }
      if {[$shape xMin] < [$outline xMin] || [$shape xMax] > [$outline xMax]
          || [$shape yMin] < [$outline yMin] || [$shape yMax] > [$outline yMax]} {
        continue
      }
      if {[$shape yMin] >= $edge - $window} {
        dict lappend rows [$shape yMin] $shape
      }
    }
  }
  if {[dict size $rows] == 0} {
    error "no VDD via from M5 to M6 over [$inst getName] within 8.64 um of the north edge"
  }
  dict for {height shapes} $rows {
    foreach shape $shapes {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
  set cut [lmap height [lsort -integer [dict keys $rows]] { expr {double($height) / $dbu} }]
  puts "strap_respin: [$inst getName], VDD rows cut at y $cut um"
}
if {$macros == 0} {
  error "no SRAM in the design"
}
puts "strap_respin: $removed VDD vias removed over $macros SRAMs"

check_power_grid -net VDD
check_power_grid -net VSS

