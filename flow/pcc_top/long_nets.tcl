# nets whose wire, as routed or as global routing lays it, is longer than
# the resizer believes. repair_design sizes and buffers a net on its Steiner
# estimate, but a net across the store SRAMs is routed around the crowded
# tracks over them: net542 ran 163 um (47 um of it on M3) where its Steiner
# tree saw 75, and its INVx3 gave 400 ps of slew at sign-off. every load pin
# on the current parasitics with more than $fraction of the slew limit, at
# more than $reach_um from its driver, gets a strong buffer beside the
# driver that takes the whole net, since no buffer can stand over the SRAMs.
proc drive_long_nets {fraction reach_um {buffer_cell BUFx12f_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set limit [expr {250.0 * $fraction}]
  set reach [ord::microns_to_dbu $reach_um]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] dx dy
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} continue
      lassign [$load getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) < $reach} continue
      set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $limit} {
      lappend chosen [list [$net getName] [$inst getName] [[$inst getMaster] getName] $dx $dy $worst]
    }
  }
  set count 0
  foreach item $chosen {
    lassign $item name driver master dx dy worst
    if {[string match BUFx1[26]* $master] || [string match BUFx24* $master]} {
      utl::info FLW 110 [format "long net %s: %s already drives it, %.1f ps" $name $master $worst]
      continue
    }
    insert_buffer -net [get_nets $name] -buffer_cell $buffer_cell \
      -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
      -buffer_name long_net_$count
    utl::info FLW 111 [format "long net %s: %s %s at %.1f ps, long_net_%d beside it" $name $driver $master $worst $count]
    incr count
  }
  return $count
}
