source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]

read_kit
read_db $::env(SPARE_BAD_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set islands $::env(SPARE_BAD_ISLANDS)

proc island_cells {island} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match ${island}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "no cell of $island in the layout"
  }
  return $cells
}

# Spare cells are fixed and their ties dont_touch, so each edit lifts both
# and sets the placement back.
proc shift {inst dx} {
  set status [$inst getPlacementStatus]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($dx * $::dbu)}] $y
  $inst setPlacementStatus $status
  $inst setDoNotTouch $kept
}

switch $::env(SPARE_BAD_CASE) {
  removed {
    foreach island $islands {
      foreach inst [island_cells $island] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  tie {
    # The flop's D moves onto its scan enable net.
    foreach island $islands {
      set flop [$block findInst ${island}_flop_0]
      set data [$flop findITerm D]
      $data disconnect
      $data connect [[$flop findITerm SCE] getNet]
    }
  }
  moved {
    foreach island $islands {
      foreach inst [island_cells $island] {
        shift $inst 1000.0
      }
    }
  }
  clock {
    # The island gates take the clock of another island's gate.
    set net [[[$block findInst $::env(SPARE_BAD_TARGET)_gate] findITerm CLK] getNet]
    foreach island $islands {
      set clock [[$block findInst ${island}_gate] findITerm CLK]
      $clock disconnect
      $clock connect $net
    }
  }
  metal {
    # The tie-high of a metal bit moves 20 um along its row.
    foreach inst [$block getInsts] {
      if {[string map {\\ {}} [$inst getName]] eq $::env(SPARE_BAD_METAL)} {
        shift $inst 20.0
        set found 1
      }
    }
    if {![info exists found]} {
      error "no cell $::env(SPARE_BAD_METAL)"
    }
  }
  extra {
    # A spare cell of an island that the list does not hold.
    set island [lindex $islands 0]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_1] ${island}_nand2_extra]
    $inst setLocation {*}[[$block findInst ${island}_nand2] getLocation]
    $inst setPlacementStatus PLACED
  }
  default {
    error "unknown case $::env(SPARE_BAD_CASE)"
  }
}

write_db $::env(SPARE_BAD_DB)
