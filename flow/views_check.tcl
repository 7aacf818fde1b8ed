set platform_dir $::env(PLATFORM_DIR)
set cell_name $::env(VIEW_CELL)
set mode $::env(VIEW_MODE)
set report_dir $::env(VIEW_REPORT_DIR)
set failures {}

# abstract
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL"} {
  error "the abstract has no macro $cell_name"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]

# timing models, each read for its own corner
define_corners {*}[dict keys $::env(VIEW_MODELS)]
dict for {corner model} $::env(VIEW_MODELS) {
  read_liberty -corner $corner $model
}

# arcs that each mode's models must carry
switch $mode {
  func {
    set required_arcs {
      {pix_clk -> out_valid} {pix_clk -> out_r0[0]} {pix_clk -> in_valid} {pix_clk -> in_pix0[0]}
      {hclk -> ahb_hrdata[0]} {hclk -> ahb_hreadyout} {hclk -> ahb_hwdata[0]} {hclk -> ahb_haddr[2]}
    }
    set required_ports {}
    set timed_outputs {out_valid pix_clk out_r0[0] pix_clk out_b1[11] pix_clk ahb_hrdata[0] hclk ahb_hreadyout hclk}
  }
  shift {
    set required_arcs {}
    set scan_ports [lsearch -all -inline -regexp $lef_pins {^scan_(in|out)\[[0-9]+\]$}]
    if {"scan_en" ni $lef_pins || ![llength $scan_ports]} {
      error "the abstract lacks scan_en or the scan ports"
    }
    set required_ports [concat scan_en $scan_ports]
    set timed_outputs {scan_out[0] pix_clk scan_out[7] pix_clk scan_out[8] hclk out_valid pix_clk}
  }
  default {
    error "no checks for mode $mode"
  }
}

foreach corner [dict keys $::env(VIEW_MODELS)] {
  set library [file rootname [file tail [dict get $::env(VIEW_MODELS) $corner]]]
  set cell [get_lib_cells -quiet $library/$cell_name]
  if {![llength $cell]} {
    lappend failures "$corner: no cell $library/$cell_name"
    continue
  }

  set liberty_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]]
  if {$liberty_pins ne $lef_pins} {
    lappend failures "$corner: [llength $liberty_pins] pins in the model, [llength $lef_pins] in the abstract, or other names"
  }

  report_lib_cell $library/$cell_name -scene $corner > $report_dir/${mode}_$corner.arcs
  set arcs [open $report_dir/${mode}_$corner.arcs]
  set lines [split [read $arcs] \n]
  close $arcs
  set arc_ports {}
  foreach line $lines {
    if {[regexp {^ \S+ -> (\S+)$} $line -> port]} {
      lappend arc_ports $port
    }
  }
  set arc_count [llength $arc_ports]
  puts "$corner: $library/$cell_name, [llength $liberty_pins] pins, $arc_count arc sets"
  foreach arc $required_arcs {
    if {[lsearch -exact $lines " $arc"] < 0} {
      lappend failures "$corner: no arc $arc"
    }
  }
  foreach port $required_ports {
    if {$port ni $arc_ports} {
      lappend failures "$corner: no arc on $port"
    }
  }
}

# The model stands in a wrapper that only passes its ports through. Each
# output is timed from the block's clock pin, with the clock propagated
# and no outside load, so its arrival is the model's own clock-to-output at
# that corner. With an ideal clock the model's tree delay is taken off.
set buses {}
set directions {}
foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$cell_name] 0]] {
  set name [get_property $pin name]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
  dict set directions [lindex [split $name {[}] 0] [get_property $pin direction]
}
set wrapper [open $report_dir/wrapper_$mode.v w]
set declarations {}
set connections {}
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
puts $wrapper "module views_wrapper ([join [dict keys $buses] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $cell_name u_block (\n[join $connections ,\n]\n  );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $report_dir/wrapper_$mode.v
link_design views_wrapper

create_clock -name pix_clk -period 8.695 [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_propagated_clock [all_clocks]
foreach {port clock} $timed_outputs {
  set_output_delay 0.0 -clock $clock [get_ports $port]
}

proc arrival {port corner side} {
  with_output_to_variable text {
    report_checks -to [get_ports $port] -path_delay $side -scenes $corner -digits 3
  }
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> time]} {
    return ""
  }
  return $time
}

set table [open $::env(VIEW_CLOCK_TO_OUTPUT) w]
set corners [dict keys $::env(VIEW_MODELS)]
puts $table [join [concat output clock {*}[lmap corner $corners { list ${corner}_late_ns ${corner}_early_ns }]] ,]
foreach {port clock} $timed_outputs {
  set row [list $port $clock]
  set late {}
  foreach corner $corners {
    set late_time [arrival $port $corner max]
    set early_time [arrival $port $corner min]
    if {$late_time eq "" || $early_time eq ""} {
      lappend failures "$corner: no path from $clock to $port"
    }
    lappend row $late_time $early_time
    lappend late $late_time
  }
  puts $table [join $row ,]
  if {[llength [lsearch -all $late {}]] == 0 && [lsort -real -decreasing $late] ne $late} {
    lappend failures "clock-to-output of $port does not fall from corner to corner: $late"
  }
  if {[llength [lsort -unique $late]] != [llength $late]} {
    lappend failures "clock-to-output of $port is the same at two corners: $late"
  }
}
close $table

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] faults in the timing views"
}
puts "$mode timing views read back: [llength $corners] corners, [llength $lef_pins] pins"
