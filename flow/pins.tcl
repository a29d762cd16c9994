# Pin order

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread ports evenly over one span of an edge, in the order given
# West pins run south to north on M4, south and north pins run west to east on M5.
proc place_span {edge from to ports} {
  global die_width die_height
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      west {
        place_pin -pin_name $port -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $port -layer M5 -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary
      }
      north {
        place_pin -pin_name $port -layer M5 -location [list $position $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

# Compressor streams on the west edge, between the south macros and the short arm
set compressor_ports [concat \
  cmp_sec_valid cmp_sec_ready [bits cmp_sec_addr 40] [bits cmp_sec_data 128] \
  cmp_meta_valid cmp_meta_ready [bits cmp_meta_data 32]]
place_span west [expr {$south_macro_top + 4}] $notch_y $compressor_ports

# AXI on the south edge east of the macros, with the core clock and reset in the middle of the span
set axi_write_ports [concat \
  axi_awvalid axi_awready [bits axi_awaddr 40] [bits axi_awlen 8] \
  axi_wvalid axi_wready [bits axi_wdata 128] axi_wlast \
  axi_bvalid axi_bready [bits axi_bresp 2]]
set axi_read_ports [concat \
  axi_arvalid axi_arready [bits axi_araddr 40] [bits axi_arlen 8] \
  axi_rvalid axi_rready [bits axi_rdata 128] [bits axi_rresp 2] axi_rlast]
set axi_from [expr {$south_macro_east + 4}]
set axi_to [expr {$die_width - 4}]
set axi_middle [expr {($axi_from + $axi_to) / 2}]
place_span south $axi_from [expr {$axi_middle - 2}] $axi_write_ports
place_span south [expr {$axi_middle - 2}] [expr {$axi_middle + 2}] {clk rst_n}
place_span south [expr {$axi_middle + 2}] $axi_to $axi_read_ports

# Ring, fence and test ports on the north stub
set north_ports [concat \
  ring_clk ring_rst_n ring_in_valid ring_in_first [bits ring_in_data 16] \
  ring_out_valid ring_out_first [bits ring_out_data 16] \
  fence_req fence_ack \
  scan_en scan_mode [bits scan_in 16] [bits scan_out 16]]
place_span north 2 [expr {$notch_x - 2}] $north_ports
