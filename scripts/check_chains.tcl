set failures 0
proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

set odb $::env(FLOW_BUILD)/3_scan.odb
if {![file exists $odb]} {
  puts "FAIL database: $odb does not exist"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# TARGETS
set chain_clocks {0 apb_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk}
set balance_tolerance 1                         ;# flops between the longest and shortest core_clk chain

# NETLIST WALKS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks back from a net through buffers and inverters. Returns the input port or the first other
# cell that it meets (port NAME or cell INST), and the number of inverters passed.
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list cell $inst $inversions]
    }
    incr inversions [string match INV* $master]
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions]
}

# The clock tree is not built yet, so a CLK pin reaches its port through clock gates and buffers.
proc clock_port {net} {
  global clock_of_net
  set walked {}
  set port ""
  while {$net ne "NULL"} {
    if {[info exists clock_of_net($net)]} {
      set port $clock_of_net($net)
      break
    }
    lappend walked $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach net $walked {
    set clock_of_net($net) $port
  }
  return $port
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# FLOPS AND THEIR CLOCKS
set scan_flops {}
set other_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue

  # Spare flops have their clock tied and stay off the chains until an ECO uses them.
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock($inst) [clock_port [[$inst findITerm CLK] getNet]]
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } else {
    lappend other_flops $inst
  }
}

# RESET SYNCHRONIZERS
# Their stages are the flops whose asynchronous reset comes straight from a port. They have no
# scan twin, and scan_mode bypasses them.
set reset_stages {}
foreach inst [concat $scan_flops $other_flops] {
  foreach pin {RESETN SETN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [lindex [source_of [$iterm getNet]] 0] eq "port"} {
      lappend reset_stages $inst
      break
    }
  }
}
set unswapped [lmap inst $other_flops {expr {$inst in $reset_stages ? [continue] : [$inst getName]}}]
verdict scan_replacement [expr {[llength $scan_flops] > 0 && ![llength $unswapped]}] \
  "[llength $scan_flops] SDFH scan flops; [llength $unswapped] other flops besides [llength $reset_stages] reset synchronizer stages and $spare_flops spare flops [join [lrange $unswapped 0 4] {, }]"

# SCAN ENABLE
set wrong_enable {}
foreach inst $scan_flops {
  lassign [source_of [[$inst findITerm SE] getNet]] kind object inversions
  if {$kind ne "port" || $object ne "scan_en" || $inversions % 2} {
    lappend wrong_enable [$inst getName]
  }
}
verdict scan_enable [expr {![llength $wrong_enable]}] \
  "[llength $wrong_enable] SE pins not on the scan_en tree or inverted [join [lrange $wrong_enable 0 4] {, }]"

# CHAINS
# Each chain is traced from its scan_out port back along SI to its scan_in port.
set in_ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set out_ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match {scan_out\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
verdict chain_count [expr {[llength $in_ports] == [dict size $chain_clocks] && [llength $out_ports] == [dict size $chain_clocks]}] \
  "[llength $in_ports] scan_in and [llength $out_ports] scan_out ports for [dict size $chain_clocks] chains"

set shared {}
set loops {}
dict for {chain port} $chain_clocks {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set members {}
  set end "no scan_out port"
  if {$out_port ne "NULL"} {
    lassign [source_of [$out_port getNet]] kind object
    while {$kind eq "cell" && [is_scan_flop $object] && ![info exists on_chain($object)]} {
      set on_chain($object) $chain
      set members [linsert $members 0 $object]
      lassign [source_of [[$object findITerm SI] getNet]] kind object
    }
    if {$kind eq "port"} {
      set end $object
    } elseif {$kind eq "none"} {
      set end "an undriven SI"
    } elseif {![is_scan_flop $object]} {
      set end "[[$object getMaster] getName] [$object getName]"
    } elseif {$on_chain($object) == $chain} {
      set end "a loop at [$object getName]"
      lappend loops [$object getName]
    } else {
      set end "chain $on_chain($object) at [$object getName]"
      lappend shared [$object getName]
    }
  }
  set chain_members($chain) $members
  verdict chain/$chain [expr {$end eq "scan_in\[$chain\]" && [llength $members] > 0}] \
    "scan_out\[$chain\] traced back through [llength $members] flops to $end"
}

# Flops on no chain, and loops among them
set unstitched {}
foreach inst $scan_flops {
  if {[info exists on_chain($inst)]} continue
  lappend unstitched [$inst getName]
  set walked [list $inst]
  lassign [source_of [[$inst findITerm SI] getNet]] kind object
  while {$kind eq "cell" && [is_scan_flop $object] && ![info exists on_chain($object)] && $object ni $walked} {
    lappend walked $object
    lassign [source_of [[$object findITerm SI] getNet]] kind object
  }
  if {$object eq $inst} {
    lappend loops [$inst getName]
  }
}
set stitched [expr {[llength $scan_flops] - [llength $unstitched]}]
verdict chain_membership [expr {![llength $unstitched] && ![llength $shared]}] \
  "[llength $scan_flops] scan flops, $stitched on a chain, [llength $shared] where two chains merge, [llength $unstitched] on none [join [lrange $unstitched 0 4] {, }]"
verdict chain_loops [expr {![llength $loops]}] "[llength $loops] SI loops [join [lrange $loops 0 4] {, }]"

# CLOCK DOMAINS
set strays {}
set lengths {}
dict for {chain port} $chain_clocks {
  foreach inst $chain_members($chain) {
    if {$clock($inst) ne $port} {
      lappend strays "[$inst getName] ($clock($inst) on chain $chain)"
    }
  }
  lappend lengths "$chain: [llength $chain_members($chain)]"
}
verdict chain_clocks [expr {![llength $strays]}] \
  "chain 0 must hold apb_clk flops only and chains 1 to 7 core_clk flops only; [llength $strays] strays [join [lrange $strays 0 2] {, }]"

set core_lengths [lmap chain {1 2 3 4 5 6 7} {llength $chain_members($chain)}]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict chain_balance [expr {$spread <= $balance_tolerance}] \
  "core_clk chains differ by $spread flops (at most $balance_tolerance); lengths [join $lengths {, }]"

# SYNCHRONIZER FIRST STAGES
# A first stage is a flop whose D comes through buffers or inverters from a flop of the other
# clock. Its output may be metastable in functional mode, so no chain may end on it.
set first_stages 0
foreach inst $scan_flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind object
  if {$kind eq "cell" && [is_flop $object] && $clock($object) ne $clock($inst)} {
    set first_stage($inst) 1
    incr first_stages
  }
}
set bad_ends {}
dict for {chain port} $chain_clocks {
  set last [lindex $chain_members($chain) end]
  if {$last ne "" && [info exists first_stage($last)]} {
    lappend bad_ends "chain $chain on [$last getName]"
  }
}
verdict chain_ends [expr {$first_stages > 0 && ![llength $bad_ends]}] \
  "$first_stages synchronizer first stages found; chains ending on one: [expr {[llength $bad_ends] ? [join $bad_ends {, }] : "none"}]"

# RESET SYNCHRONIZERS OFF THE CHAINS
set on_scan_path {}
foreach inst $scan_flops {
  lassign [source_of [[$inst findITerm SI] getNet]] kind object
  if {$kind eq "cell" && $object in $reset_stages} {
    lappend on_scan_path [$object getName]
  }
}
foreach port $out_ports {
  lassign [source_of [[$block findBTerm $port] getNet]] kind object
  if {$kind eq "cell" && $object in $reset_stages} {
    lappend on_scan_path [$object getName]
  }
}
set scan_stages [lmap inst $reset_stages {expr {[is_scan_flop $inst] ? [$inst getName] : [continue]}}]
verdict reset_synchronizers [expr {[llength $reset_stages] > 0 && ![llength $scan_stages] && ![llength $on_scan_path]}] \
  "[llength $reset_stages] stages ([join [lsort -unique [lmap inst $reset_stages {regsub {\.stage.*} [$inst getName] {}}]] {, }]); [llength $scan_stages] scan flops, [llength $on_scan_path] feeding a chain"

puts [expr {$failures ? "CHAIN CHECK FAIL ($failures)" : "CHAIN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
