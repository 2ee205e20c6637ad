source flow/lookup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# synthesized area, for the floorplan check
set record [open $::env(RESULTS_DIR)/2_1_synth_area.txt w]
puts $record $cell_area
close $record

# outline fixed at rtl freeze: 15,330 um2 of cells and 8,430 um2 of sram at 54% in a 1.5:1 core, width on
# 0.432 um (sites and the M1, M3 and M5 tracks), height on two rows, margin of four rows
set core_width 257.04
set core_height 171.18
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::report "outline: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, die [format %.3f $die_width] x [format %.3f $die_height] um, [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]% of the core at synthesis"

foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]" \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# keep-out for the rf synthesizer, south-east corner
# rows stop 0.2 um short of it, so the rails along its edges keep their vias to M5 clear of the blockages
set keepout_x [expr {0.054 * floor(0.8 * $die_width / 0.054)}]
set rows_x [expr {$margin + 0.054 * floor(($keepout_x - 0.2 - $margin) / 0.054)}]
set rows_y [expr {$margin + 0.27 * ceil((0.25 * $die_height + 0.2 - $margin) / 0.27)}]
set keepout_y [expr {$rows_y - 0.2}]
set keepout [list [expr {round($keepout_x * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($keepout_y * $dbu)}]]
utl::report "keep-out: x from [format %.3f $keepout_x], y to [format %.3f $keepout_y] um"

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($rows_y * $dbu)} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set sites [expr {(round($rows_x * $dbu) - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# macros
# rows are 0.27 um and M4 pins sit on a 0.048 um pitch, so macros go on a 2.16 um grid in y
set site_step 0.054
set macro_step_y 2.16
set channel [expr {$site_step * ceil(14.0 / $site_step)}]
set core_top [expr {$margin + $core_height}]

# capture srams in one row along the north edge, pins facing in pairs across a channel
set capture_width 16.72
set capture_y [expr {$macro_step_y * floor(($core_top - 42.0) / $macro_step_y)}]
set capture_srams [srams_of u_capture_buffer fakeram_256x64]
if {[llength $capture_srams] != 8} {
  utl::error FLW 910 "floorplan: [llength $capture_srams] capture srams found, 8 expected"
}
set x $margin
set i 0
foreach sram $capture_srams {
  set orient [expr {$i % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$sram getName] -location "$x $capture_y" -orientation $orient
  set gap [expr {$i % 2 == 0 ? $channel : 0.0}]
  set x [expr {$site_step * ceil(($x + $capture_width + $gap - $margin) / $site_step) + $margin}]
  incr i
}

# coefficient srams on the west edge under the capture row, facing each other
set coefficient_y [expr {$macro_step_y * floor(($capture_y - 9.0 - 84.0) / $macro_step_y)}]
set east_x [expr {$site_step * ceil(($capture_width + $channel) / $site_step) + $margin}]
lassign [srams_of u_coefficient_store fakeram_256x128] west_sram east_sram
if {$east_sram eq ""} {
  utl::error FLW 911 "floorplan: the two coefficient srams are not found"
}
place_macro -macro_name [$west_sram getName] -location "$margin $coefficient_y" -orientation MY
place_macro -macro_name [$east_sram getName] -location "$east_x $coefficient_y" -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
proc place_pin_row {names edge x pitch} {
  set y [expr {$edge eq "south" ? 0.0 : [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]}]
  set index 0
  foreach name $names {
    set layer [expr {$edge eq "north" && $index % 2 ? "M7" : "M5"}]
    set width [expr {$layer eq "M7" ? 0.032 : 0.024}]
    place_pin -pin_name $name -layer $layer -location "$x $y" -pin_size "$width 0.2" -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
}

proc bus {name width {descending 0}} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[[expr {$descending ? $width - 1 - $i : $i}]\]"
  }
  return $bits
}

set pitch 0.768

# south: scan in the west, then reset, adc with its clocks at the middle, backoff against the keep-out
set scan_pins {scan_clk test_mode scan_en}
for {set i 0} {$i < 8} {incr i} {
  lappend scan_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
place_pin_row $scan_pins south [expr {$east_x + $capture_width + 2.0}] $pitch

set adc_pins [concat [bus adc_i 12 1] adc_valid adc_w adc_n mode_narrow [bus adc_q 12]]
set adc_x [expr {$die_width / 2.0 - 13.5 * $pitch}]
place_pin_row rst_n south [expr {$adc_x - 4 * $pitch}] $pitch
place_pin_row $adc_pins south $adc_x $pitch

set backoff_pins [concat backoff_strobe [bus backoff_code 6 1]]
place_pin_row $backoff_pins south [expr {$keepout_x - 2.0 - 7 * $pitch}] $pitch

# north, east half: sample stream, configuration, then the baseband clock and reset at the east end
set north_pins [concat [bus smp_data 64] smp_valid smp_ready [bus cfg_data 64] cfg_valid cfg_ready bb_rst_n bb_clk]
place_pin_row $north_pins north [expr {$die_width - 2.0 - ([llength $north_pins] - 1) * $pitch}] $pitch
