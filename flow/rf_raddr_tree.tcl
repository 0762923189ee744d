# READ-ADDRESS BUFFER TREE
# Sourced by flow/place.tcl after global placement, ahead of the electrical repair.
# The register file's read address (u_xform.u_ctrl.rf_raddr) reaches about 600 loads a bit. Slew
# repair gave each bit a chain of BUFx16f along one Steiner route, whose long, many-pinned segments
# read about 18 % slower after extraction than at global route, and made the worst pre-ECO setup
# paths of run 016 (-13.6 ps extracted against +3.2 at global route). Here the loads of each net of
# more than MAXFAN loads that an rf_raddr flop drives, directly or through one inverter or buffer,
# are split by recursive bisection of their locations, and each group gets its own buffer at its
# centroid, so that every segment is short and few-pinned. The trial of run 018 (through global
# route) made 228 buffers and gave +16.9 ps after placement and +6.1 ps at global route, against
# +9.9 and +3.2 without them. insert_buffer needs -buffer_name and -net_name (without them it crashes).
proc rf_bisect {items maxfan} {
  if {[llength $items] <= $maxfan} { return [list $items] }
  set xs {}; set ys {}
  foreach it $items { lassign [lindex $it 1] x y; lappend xs $x; lappend ys $y }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [rf_bisect [lrange $sorted 0 [expr {$half - 1}]] $maxfan] \
                 [rf_bisect [lrange $sorted $half end] $maxfan]]
}
proc rf_raddr_tree {maxfan cell depth minfan} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match {u_xform.u_ctrl.rf_raddr*} [$inst getName]]} continue
    foreach it [$inst getITerms] {
      if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
      set net [$it getNet]
      lappend nets $net
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [regexp {^(INV|BUF)} [$master getName]]} {
          foreach out [[$load getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
          }
        }
      }
    }
  }
  # SELECT DECODE (RF_TREE_DEPTH, 4 in flow/config.mk; 0 leaves it out)
  # The read multiplexer's select nets, which the decode derives from those nets within DEPTH
  # levels of logic, carry 36 to 288 loads each after remove_buffers. A net there of more than
  # MINFAN loads gets a tree of its own: run 019's worst extracted path ran through a repair chain
  # on one of them. Trial 022 (depth 4, MINFAN 48: 21 more nets, 356 buffers in all) raised the
  # first butterfly lane's worst endpoint from +13.1 to +25.5 ps at global route, but the first
  # rotation lane's twiddle paths fell from -2.4 to -11.5 ps in the same study, and the stage's own
  # figure from +6.1 to +4.5 ps. Run 021's extracted miss before the ECO stages (-11.0 ps) lay on
  # the select decode, not on the twiddle paths (+16.5 ps extracted), so the flow now builds them.
  set seen [dict create]
  foreach net $nets { dict set seen [$net getName] 1 }
  set frontier $nets
  for {set d 0} {$d < $depth} {incr d} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          set onet [$out getNet]
          if {[dict exists $seen [$onet getName]]} continue
          dict set seen [$onet getName] 1
          lappend next $onet
        }
      }
    }
    foreach net $next {
      set n 0
      foreach load [$net getITerms] { if {[$load isInputSignal]} { incr n } }
      if {$n > $minfan} { lappend nets $net }
    }
    set frontier $next
  }
  set count 0
  foreach net $nets {
    set items {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set loc [[$load getInst] getLocation]
      lappend items [list "[[$load getInst] getName]/[[$load getMTerm] getName]" \
        [list [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}]]]
    }
    if {[llength $items] <= $maxfan} continue
    set groups [rf_bisect $items $maxfan]
    set k 0
    foreach group $groups {
      set sx 0.0; set sy 0.0; set pins {}
      foreach it $group {
        lappend pins [get_pins [lindex $it 0]]
        set sx [expr {$sx + [lindex $it 1 0]}]; set sy [expr {$sy + [lindex $it 1 1]}]
      }
      set n [llength $group]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
        -buffer_name rf_tree_${count} -net_name rf_tree_net_${count}
      incr k
      incr count
    }
    puts "rf_raddr_tree: [$net getName]: [llength $items] loads in $k groups"
  }
  puts "rf_raddr_tree: $count buffers"
}
rf_raddr_tree 24 BUFx4_ASAP7_75t_R $::env(RF_TREE_DEPTH) 48
