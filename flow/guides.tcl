# Route guides marked congested
# Global routing that is allowed to end with overflow marks the guides over the overflowing edges
# as congested, and the detailed router then refuses the whole design (DRT-0352). The antenna
# repair's incremental route did this in both ECO attempts on run v. The guides of such nets are
# written again unmarked, so that the detailed router resolves the crowding itself; the count and
# the nets are logged, and the router's own violation count judges the result.
proc clear_congested_guides {label} {
  set block [ord::get_db_block]
  set nets 0
  set guides 0
  set names {}
  foreach net [$block getNets] {
    set marked 0
    set kept {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        incr marked
      }
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] \
        [$guide isConnectedToTerm]]
    }
    if {!$marked} {
      continue
    }
    $net clearGuides
    foreach entry $kept {
      lassign $entry layer via_layer box jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr nets
    incr guides $marked
    if {[llength $names] < 20} {
      lappend names [$net getName]
    }
  }
  if {$nets} {
    utl::warn FLW 2070 "$label: $guides congested guides on $nets nets written again unmarked, among them [join $names {, }]"
  } else {
    utl::info FLW 2071 "$label: no congested route guide"
  }
  return $nets
}
