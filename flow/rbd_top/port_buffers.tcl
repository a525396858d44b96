# The cluster ports abut the slices' pins, where no buffer fits, so the flow's port buffering
# leaves their nets alone.
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match {clu*} [$port getName]] && [$port getNet] ne "NULL"} {
    set_dont_touch [get_nets [[$port getNet] getName]]
  }
}
