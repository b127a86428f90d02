# A net held against repair (the L2 bus from stage 1 to its repeater) cannot be buffered, so a scan link
# taken from it carried the whole link on the stage 1 register: u_l2_stage2/bus_q[239] SI read 367 ps
# of slew at the slow corner on a 255 um link (signoff-6). Every load of a held net that is not held
# itself (a scan input, a lockup latch, a buffer towards scan_out, or the scan_out port) gets a buffer
# of its own beside the source register, and the net behind that buffer is left free for repair.
proc buffer_held_scan_links {block prefix} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set added 0
  foreach net [$block getNets] {
    if {![$net isDoNotTouch]} continue
    set driver {}
    set links {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        lappend links $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend links $bterm
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]] || ![llength $links]} continue
    $net setDoNotTouch 0
    foreach load $links {
      set name "${prefix}_$added"
      set buffer [odb::dbInst_create $block $master $name]
      set link_net [odb::dbNet_create $block "${name}_net"]
      $load disconnect
      $load connect $link_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $link_net
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      # The buffer joins its register's region, or legalization puts it outside the narrow L2 strip,
      # up to 35.6 um away (signoff-7).
      set group [$driver getGroup]
      if {$group ne "NULL"} {
        $group addInst $buffer
      }
      incr added
    }
    $net setDoNotTouch 1
  }
  global_connect
  return $added
}
