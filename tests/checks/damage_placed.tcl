# ----------------------------------------------------------------------------
# damage_placed.tcl
# Placed database with a loose supply and a turned macro
# ----------------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# one supply pin off its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}

# one macro turned
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

write_db $::env(DAMAGED_ODB)
