# routing resources
# The north end of the spine carries the rasterizer's 276 inputs, the
# aligner and the 256-bit broadcast side by side, and overflowed by one to five
# tracks in about 1,200 cells at the platform's derating of 0.25 on every
# layer. M6 and M7 are wide and lightly used, so they are derated less.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05

# clock layers
# Clock nets that drive no register (the H-tree's trunk, spine and rows, and
# the upper levels of the top's own trees) route on M6 and M7, where the
# H-tree is planned. With clocks on M4 to M7 the router put 274 of the tree's
# 414 um below M6 (T10). Held to M6 and M7 in T4, the roots of the APB
# clock gates' trees overflowed, but T11's tree routed globally without
# overflow with this range.
set_routing_layers -clock M6-M7

# fanout
# Repair splits nets of more than 32 loads. A select net of 115 loads in the
# ring passed the global-route estimate at 216 ps and routed at 338 ps at FF
# (run T6), since the resistance of its M2 and M3 tree sets its slew.
set_max_fanout 32 [current_design]

# estimate calibration
# Extraction of run T6 put 1.5 to 1.8 times the platform's capacitance per
# micron on the top's signal wires (the broadcast on M7 at 0.27 against 0.147
# fF/um), and routed slews went over the limit that repair had met on the
# estimate (runs T6 and T8). Repair after global routing works with the
# platform's signal-layer capacitance scaled by 1.5.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.5 * $capacitance}]
  }
}
close $rc_file
