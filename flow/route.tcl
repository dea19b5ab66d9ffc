source [file dirname [info script]]/rules.tcl

# clock layers
# The router gives the clock range to every clock net that drives no register
# or clock gate clock pin, which is the trunk and each level above the leaf
# buffers. It gives the nets into the clock gates the signal range, and
# flow/clock_guides.tcl moves their guides into the clock range afterwards.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock net rules
# The tree builder gives each tree's root net a non-default rule. With every
# gated net named as a tree root, 326 such nets were left, and the global router
# counted a few of them as the demand of 200 tracks in one gcell (overflow 190
# on M6 and M7 after 30 rounds). Clock nets are therefore routed at the
# layers' own width and spacing.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 945 "Took the non-default rule off $cleared clock nets."

# layer adjustments
# With the platform's flat 0.25, global route showed no overflow, yet the
# first pass of the detailed router left 39,552 violations, most on M2 and M3
# at the pins. Less capacity there sends the global router's wires higher.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
