# Plain filler cells come out for an ECO, and the decap cells stay where the router saw them. They are
# held FIRM, because legalisation would move them next to finished Metal1 wiring (rule M1.b).
proc remove_plain_fillers {masters} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $masters} {
      odb::dbInst_destroy $inst
      incr removed
    } elseif {[string match sg13g2_decap_* $master]} {
      $inst setPlacementStatus FIRM
    }
  }
  puts "eco: $removed filler cells taken out"
}
