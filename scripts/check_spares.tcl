set failures 0
proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set odb $::env(SPARE_DB)
set listing $::env(SPARE_LIST)
foreach file [list $odb $listing] {
  if {![file exists $file]} {
    puts "FAIL file: $file does not exist"
    exit 1
  }
}
read_db $odb
set block [ord::get_db_block]

# PLACED LIST
set listed {}
set source [open $listing]
foreach line [split [read $source] "\n"] {
  if {$line eq ""} continue
  if {[llength $line] != 5} {
    puts "FAIL list: unparsed line '$line'"
    exit 1
  }
  lassign $line name master x y orient
  dict set listed $name [list $master $x $y $orient]
}
close $source
verdict listed [expr {[dict size $listed] > 0}] "[dict size $listed] spare cells in $listing"

# KEPT AS PLACED
set missing {}
set changed {}
set loose {}
set spares {}
dict for {name entry} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lappend spares $inst
  lassign $entry master x y orient
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne $entry || [$inst getPlacementStatus] ne "FIRM"} {
    lappend changed "$name ($now [$inst getPlacementStatus])"
  }
}
set extra [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]] ? [$inst getName] : [continue]}
}]
verdict kept [expr {![llength $missing] && ![llength $changed] && ![llength $extra]}] \
  "[llength $spares] of [dict size $listed] in place with their master; [llength $missing] missing [lrange $missing 0 2], [llength $changed] changed [lrange $changed 0 2], [llength $extra] not listed [lrange $extra 0 2]"

# TIED INPUTS, OPEN OUTPUTS
# Each input sits on a net that only the cluster's own tie cell drives and that no other cell reads.
foreach inst $spares {
  set cluster [join [lrange [split [$inst getName] _] 0 2] _]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        continue
      }
      foreach other [$net getITerms] {
        set owner [[$other getInst] getName]
        if {![string match ${cluster}_* $owner] || ([$other isOutputSignal] && $owner ne "${cluster}_tie")} {
          lappend loose "[$inst getName]/[[$iterm getMTerm] getName] shares [$net getName] with $owner"
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] reaches a port"
      }
    } elseif {$net ne "NULL" && ![string match *_tie [$inst getName]]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}
verdict tied [expr {![llength $loose]}] "[llength $loose] spare pins not tied or not open [lrange $loose 0 2]"

# AREA
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
verdict area [expr {$spare_area >= 0.01 * $cell_area}] \
  "[format %.1f $spare_area] um2 of [format %.0f $cell_area] um2 of standard cells ([format %.2f [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]] %, at least 1 %)"

# KEEP-OUTS
# None in the notch or within the SRAMs' 2 um halo
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [ord::microns_to_dbu 2.0]
set keepouts $notch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set intruders {}
foreach inst $spares {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keepouts [expr {[llength $notch] > 0 && ![llength $intruders]}] \
  "[llength $notch] notch blockage, [expr {[llength $keepouts] - [llength $notch]}] SRAM halos, [llength $intruders] spares inside [lrange $intruders 0 2]"

# QUARTERS
# Every quarter of the die holds spare clusters.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set quarters {south-west 0 south-east 0 north-west 0 north-east 0}
foreach inst $spares {
  if {![string match *_tie [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set quarter [expr {$y < $middle_y ? "south" : "north"}]-[expr {$x < $middle_x ? "west" : "east"}]
  dict incr quarters $quarter
}
verdict quarters [expr {[lsearch -exact [dict values $quarters] 0] < 0}] "clusters by quarter: $quarters"

if {$failures} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: every check passed"
