# wire capacitance by corner, as sign-off scales it
source $::env(FLOW_DIR)/rc_corners.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# layer capacity
# The message banks north and south of the datapath face it with their pins, so the vertical
# layers are the scarce ones. Metal2 gives global routing 55% of its tracks and keeps the rest for
# pin access, because 11,219 of the 14,615 deck markers of run g were Metal2 spacing. Over the APP
# column only half of Metal4 is free, and the APP and message read data cross it there, so Metal4
# and Metal5, which carry no pin access, keep no reserve. Reserves of 0.5 and 0.35 on Metal2 and
# Metal3 left 238 overflowing edges at the west ends of the APP channels (run s), and 0.65, 0.5
# and 0.15 on the tree of run g left 8,856 after ten iterations.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# clock routing rules
# The tree builder gives its branch nets a double-spacing rule. Where those nets pass the APP
# column, global routing drops the rule one net at a time and repeats all of its iterations each
# time, so the rule is taken off every net before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 2030 "double-spacing rule taken off $cleared clock nets"
