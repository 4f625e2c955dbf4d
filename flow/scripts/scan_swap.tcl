# ----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

# Flop swap
# swapMaster refuses a master with more pins (ODB-0045), so each DFFHQN is
# destroyed and created again under its own name with the SDFH master. SE and
# SI both hang on scan_en until the stitch, which holds the scan mux on D in
# function without a tie cell per flop.
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix]} {
    continue
  }
  set twin [$db findMaster SDFH$suffix]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFH$suffix for [$inst getName]"
  }

  set name   [$inst getName]
  set module [$inst getModule]
  set nets   {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  incr swapped
}

# Leftover sequential cells
# Every other flop or latch would stay off the chains, so the run stops here.
set leftovers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend leftovers "[$inst getName] ($master_name)"
  }
}
if {[llength $leftovers] > 0} {
  error "scan_swap: [llength $leftovers] flops or latches without a scan twin: [lrange $leftovers 0 9]"
}

puts "scan_swap: $swapped flops swapped to SDFH"
