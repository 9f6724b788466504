# PIN ORDER
# North edge, west to east, in the window between the two north residual macros.
# West edge, south to north, in the window below the west residual macro.
# An empty name leaves a gap between two interfaces.
set north_pins {}
foreach stream {cm mf res} {
  lappend north_pins ${stream}_valid ${stream}_ready
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend north_pins ${stream}_data\[$bit\]
  }
  lappend north_pins ${stream}_last ""
}

set west_pins {hclk hresetn hsel}
foreach {bus width} {haddr 12 htrans 2 hwrite 0 hsize 3 hwdata 32 hready 0 hreadyout 0 hresp 0 hrdata 32 irq 0} {
  if {$width == 0} {
    lappend west_pins $bus
    continue
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west_pins $bus\[$bit\]
  }
}
lappend west_pins "" clk rst_n "" scan_en test_mode
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west_pins scan_in\[$bit\]
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west_pins scan_out\[$bit\]
}
