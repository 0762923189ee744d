# STUDY (not a flow step): the worst setup and hold slack of each interface at its ports, for the
# integration notes (Port timing), at one corner in one session:
#   CORNER=SS|TT|FF SDC=constraints/pucch_rx_func.sdc \
#   SPEF=build/signoff/pucch_rx/parasitics/SS.spef FLOW_BUILD=build/flow \
#   openroad -exit scripts/port_slack.tcl
# The SPEF is sign-off's extraction for the corner, read before the SDC, so that the SDC picks each
# port budget's reference pin from this corner's extracted clock arrivals as sign-off does. On run
# 021's final database at FF this gave sign-off's own port items to 0.1 ps (sym_tready setup 206.0,
# sym_tvalid output setup 221.9, scan_out[5] output hold 31.3 ps); with the SDC read first, or with
# the views' SDC (reference pins picked at TT), they differed by up to 2.7 ps and input hold by up
# to 8 ps. Inputs are timed to their first register and outputs from their last. Each line reads
#   PORT corner interface direction setup|hold slack_ps port endpoint_or_startpoint
# A missing file, an interface without ports or a port group without a path fails the script.
source flow/kit.tcl
set_thread_count 4
set corner $::env(CORNER)
foreach name {SDC SPEF} {
  if {![file exists $::env($name)]} { error "port_slack: no file $::env($name)" }
}
foreach lib [concat [cell_libs $corner] $macro_libs] { read_liberty $lib }
read_db $::env(FLOW_BUILD)/6_final.odb
set ::clock_tree_built 1
# The SPEF comes first: the functional SDC picks each port budget's reference pin from the clock
# arrivals at the time it is read.
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set interfaces {
  descriptor {desc_*}
  res        {re_*}
  symbols    {sym_*}
  apb        {apb_p* irq}
  scan       {scan_*}
}
proc worst {interface direction check ports} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  if {$direction eq "in"} {
    set paths [find_timing_paths -path_delay $delay -from $ports -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -path_delay $delay -to $ports -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} { error "port_slack: no $check path for the $direction ports of $interface" }
  set path [lindex $paths 0]
  puts [format "PORT %s %s %s %s %.1f %s %s" $::corner $interface $direction $check \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach {interface patterns} $interfaces {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
  }
  if {![llength $inputs] && ![llength $outputs]} { error "port_slack: no port of $interface" }
  foreach check {setup hold} {
    if {[llength $inputs]} { worst $interface in $check $inputs }
    if {[llength $outputs]} { worst $interface out $check $outputs }
  }
}
