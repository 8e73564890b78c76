# SCAN TWINS
# ASAP7 scan flops have QN only, so a flop with Q gets an inverter behind its twin.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])Q(N?)x(\d+)(_ASAP7_75t_\w+)$} $master_name -> edge inverted drive suffix]} {
    return {}
  }
  return [list SDF${edge}x${drive}${suffix} [expr {$inverted eq ""}]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc connect_iterm {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

# FLOP SWAP
# Each plain flop is rebuilt under its own name, so its register name stays the RTL's.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set inverters 0
  set leftover {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq {}} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend leftover "[$inst getName] ($master_name)"
      }
      continue
    }
    lassign $twin twin_name needs_inverter
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
      error "no scan twin $twin_name for [$inst getName]"
    }

    set name [$inst getName]
    set d_net [[$inst findITerm D] getNet]
    set clk_net [[$inst findITerm CLK] getNet]
    if {$needs_inverter} {
      set out_net [[$inst findITerm Q] getNet]
    } else {
      set out_net [[$inst findITerm QN] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin_master $name]
    connect_iterm $flop D $d_net
    connect_iterm $flop CLK $clk_net
    if {$needs_inverter && $out_net ne "NULL"} {
      set inverter_master [$db findMaster [regsub {^SDF[HL]x\d+} $twin_name INVx2]]
      set qn_net [odb::dbNet_create $block ${name}_qn]
      connect_iterm $flop QN $qn_net
      set inverter [odb::dbInst_create $block $inverter_master ${name}_q]
      connect_iterm $inverter A $qn_net
      connect_iterm $inverter Y $out_net
      incr inverters
    } else {
      connect_iterm $flop QN $out_net
    }
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $inverters output inverters added"
  if {[llength $leftover] > 0} {
    error "sequential cells without a scan twin: [lrange $leftover 0 9]"
  }
  return $swapped
}

# CHAIN ORDER
# A chain runs down the west half of its stripe and back up the east half, so that it
# starts and ends near the scan pins on the north edge.
proc snake_order {insts band_height descending} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $inst $x $band]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 2 $order $keyed]
  set result {}
  set band_items {}
  set current {}
  foreach item $keyed {
    set band [lindex $item 2]
    if {$band ne $current && $band_items ne {}} {
      lappend result $band_items
      set band_items {}
    }
    set current $band
    lappend band_items [lindex $item 0]
  }
  if {$band_items ne {}} {
    lappend result $band_items
  }
  set ordered {}
  set flip 0
  foreach band_items $result {
    if {$flip} {
      set band_items [lreverse $band_items]
    }
    set ordered [concat $ordered $band_items]
    set flip [expr {!$flip}]
  }
  return $ordered
}

proc order_stripe {insts band_height} {
  set by_x [lsort -command compare_x $insts]
  set half [expr {[llength $by_x] / 2}]
  set west [snake_order [lrange $by_x 0 [expr {$half - 1}]] $band_height 1]
  set east [snake_order [lrange $by_x $half end] $band_height 0]
  return [concat $west $east]
}

proc compare_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

# Within a stripe the flops of each functional clock follow one another, so that a chain
# passes between clocks once. In shift every flop runs on clk_core, but the divided clock's
# flops take it through the select and arrive apart from the others, and each pass costs
# hold padding on the scan input.
proc order_stripe_by_clock {insts band_height} {
  set groups {}
  foreach inst $insts {
    set clocks [lsort [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
    dict lappend groups [join $clocks ,] $inst
  }
  set ordered {}
  foreach key [lsort [dict keys $groups]] {
    set ordered [concat $ordered [order_stripe [dict get $groups $key] $band_height]]
  }
  return $ordered
}

# Stripes of equal flop count, west to east
proc split_stripes {insts count} {
  set by_x [lsort -command compare_x $insts]
  set total [llength $by_x]
  set stripes {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend stripes [lrange $by_x $first $last]
  }
  return $stripes
}

# A chain never ends on a synchronizer's first stage
proc keep_sync_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a scan chain holds synchronizer first stages only"
  }
  if {$index != $last} {
    set keeper [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keeper
  }
  return $chain
}

proc bterm_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# CHAIN STITCHING
# scan_in_net feeds the first flop, and the chain's last QN drives scan_out_pin, an
# output port or a partition's input pin. Tie cells left without loads are removed.
proc stitch_chain {chain scan_in_net scan_out_pin scan_enable_net} {
  set block [ord::get_db_block]
  set previous $scan_in_net
  foreach flop $chain {
    connect_iterm $flop SI $previous
    connect_iterm $flop SE $scan_enable_net
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      $qn connect $previous
    }
  }

  set old_net [$scan_out_pin getNet]
  if {$old_net ne "NULL"} {
    $scan_out_pin disconnect
    remove_dangling_tie $old_net
  }
  $scan_out_pin connect $previous
}

proc remove_dangling_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  } elseif {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  }
}

proc report_chains {chains file_name} {
  set stream [open $file_name w]
  puts $stream "chain\tflops\tfirst\tlast"
  set index 0
  foreach chain $chains {
    puts $stream "$index\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
    incr index
  }
  close $stream
}
