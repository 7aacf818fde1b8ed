# pin names in bus order, for glob patterns over the ports
set port_names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
set track 0.42

# pixel input and its clock and reset on the west edge, pixel output on the
# east edge, both centred on channel 2 where the window and the upsampler
# take their rows
set channel_middle [expr {([lindex $channel_bottom 1] + [lindex $channel_top 1]) / 2.0}]
foreach {edge x layer patterns} [list \
    west 0.0 Metal3 {pix_clk pix_rst_n in_valid in_sof in_sol in_eol in_pix0* in_pix1*} \
    east $die_urx Metal3 {out_valid out_sof out_sol out_eol out_r0* out_g0* out_b0* out_r1* out_g1* out_b1*}] {
  set names [concat {*}[lmap pattern $patterns { lsearch -all -inline -glob $port_names $pattern }]]

  # up to ten tracks apart, within the middle 80 % of the channel
  set height [expr {[lindex $channel_top 1] - [lindex $channel_bottom 1]}]
  set pin_pitch [expr {min(10, floor(0.8 * $height / [llength $names] / $track)) * $track}]
  set y [expr {$channel_middle + ($pin_pitch * ([llength $names] - 1)) / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
  puts "$edge edge: [llength $names] pins"
}

# register port, fabric clock and reset, and test ports on the south edge,
# centred in the span between the SRAM columns
set names [concat {*}[lmap pattern {scan_in* scan_en test_mode scan_out* hclk hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp} {
  lsearch -all -inline -glob $port_names $pattern
}]]
set south_pitch 6.0
if {[info exists ::env(SOUTH_PIN_PITCH)]} { set south_pitch $::env(SOUTH_PIN_PITCH) }
set x [expr {($central_llx + $central_urx) / 2.0 - ($south_pitch * ([llength $names] - 1)) / 2.0}]
foreach name $names {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.0] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}
puts "south edge: [llength $names] pins"

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}
