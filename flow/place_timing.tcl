# worst setup and hold slack, total negative slack and failing endpoints per mode and path group,
# at the slow corner with ideal clocks and placement parasitics (make place-timing)
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach mode $::env(MODES) {
  sta::clear_sta
  read_sdc constraints/$mode.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -format end -group_path_count 100000 -endpoint_path_count 1
    set text [sta::redirect_string_end]
    set group ""
    set worst {}
    set total {}
    set count {}
    foreach line [split $text \n] {
      if {[regexp {group (\S+)} $line -> group]} { continue }
      if {$group ne "" && [regexp {^\S+.*\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> slack]} {
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
        if {$slack < 0} { dict set total $group [expr {[expr {[dict exists $total $group] ? [dict get $total $group] : 0}] + $slack}]; dict incr count $group }
      }
    }
    dict for {group slack} $worst {
      puts [format "RESULT %-7s %-4s %-12s wns %9.1f ps  tns %11.1f ps  failing %d" $mode $side $group $slack [expr {[dict exists $total $group] ? [dict get $total $group] : 0}] [expr {[dict exists $count $group] ? [dict get $count $group] : 0}]]
    }
  }
}
