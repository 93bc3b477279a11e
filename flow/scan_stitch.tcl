set block [ord::get_db_block]
set chain_plan {rx_clk 4 tx_clk 2 axi_clk 1 dux_clk 1}
set band_height 50.0

proc scan_domain {inst} {
  set property [odb::dbStringProperty_find $inst scan_domain]
  return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  return [$port getNet]
}

# SYNCHRONIZER FIRST STAGES
# A register whose D comes from a register of another domain, or from a tie
# cell as in a reset synchronizer, is a first stage. It may sit inside a
# chain but never at its end, where it would feed scan_out. The cone is
# followed back through up to three combinational cells, because a domain
# reset reaches the axi_clk synchronizers of STATUS through the test-mode
# reset mux and repair buffers.
proc driven_from_other_domain {net domain depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    set driver_domain [scan_domain $driver]
    if {$driver_domain ne "" && $driver_domain ne $domain} {
      return 1
    }
    if {[regexp {__conb_} [$master getName]]} {
      return 1
    }
    if {$driver_domain ne "" || [$master isSequential] || $depth == 0} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        if {[driven_from_other_domain [$input getNet] $domain [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [driven_from_other_domain $net $domain 3]
}

# A chain ends on a register with an asynchronous reset or set, so that
# scan_out is known once reset has acted, even in functional mode.
proc has_reset {inst} {
  foreach pin {RESET_B SET_B} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The scan outputs were tied low. A tie cell left with no load is removed.
proc remove_unused_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        $iterm disconnect
        set inst ""
        break
      }
    }
    if {$inst ne ""} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# ORDER BY LOCATION
# Registers are walked in horizontal bands, alternating direction, and each
# domain's walk is cut into its chains of nearly equal length.
set members [dict create]
foreach inst [$block getInsts] {
  set domain [scan_domain $inst]
  if {$domain ne ""} {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    dict lappend members $domain [list $band $key $inst]
  }
}

# SCAN ENABLE
# SCE joins scan_en only now. Global placement timing repair stalled on the
# open net of 10,000 loads.
set scan_enable [port_net scan_en]
foreach domain [dict keys $members] {
  foreach entry [dict get $members $domain] {
    [[lindex $entry 2] findITerm SCE] connect $scan_enable
  }
}

set chain 0
foreach {domain chains} $chain_plan {
  if {![dict exists $members $domain]} {
    error "no scan registers in $domain"
  }
  set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $domain]]] {lindex $entry 2}]
  set total [llength $walk]
  for {set part 0} {$part < $chains} {incr part} {
    set first [expr {$part * $total / $chains}]
    set last [expr {($part + 1) * $total / $chains - 1}]
    set registers [lrange $walk $first $last]

    set end [expr {[llength $registers] - 1}]
    while {$end >= 0 && ([first_stage [lindex $registers $end] $domain] || ![has_reset [lindex $registers $end]])} {
      incr end -1
    }
    if {$end < 0} {
      error "chain $chain in $domain has no register with a reset that is not a synchronizer first stage"
    }
    set registers [concat [lreplace $registers $end $end] [list [lindex $registers $end]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $registers {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out connect $previous
    remove_unused_tie $tie_net
    puts "scan: chain $chain in $domain, [llength $registers] registers"
    incr chain
  }
}
