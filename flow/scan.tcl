source flow/setup.tcl
load_stage $build_dir/2_2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Chains per domain, in scan port order: scan_in[0..3] rx_clk, [4..5]
# tx_clk, [6] axi_clk, [7] dux_clk.
set chain_plan {rx_clk 4 tx_clk 2 axi_clk 1 dux_clk 1}
set controller_pattern {^u_(rx|tx)_occ\.}

# CLOCK DOMAINS
# A register's domain is the functional clock port reached from its clock
# pin through combinational cells and the CLK pin of clock gates. Select
# lines and scan_clk lead to test ports, which are dropped.
proc is_clocked {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_clock_gate {master} {
  return [regexp {__s?dlclkp_} [$master getName]]
}

proc net_sources {net} {
  global source_cache
  set key [$net getName]
  if {[info exists source_cache($key)]} {
    return $source_cache($key)
  }
  set source_cache($key) {}
  set sources {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend sources [$port getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[is_clocked $master] || [$master isBlock]} {
      continue
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      set input_net [$input getNet]
      if {$input_net ne "NULL"} {
        lappend sources {*}[net_sources $input_net]
      }
    }
  }
  set source_cache($key) [lsort -unique $sources]
  return $source_cache($key)
}

proc clock_domain {inst} {
  global chain_plan
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_pin $iterm
    }
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  set domains {}
  foreach source [net_sources $net] {
    if {[dict exists $chain_plan $source]} {
      lappend domains $source
    }
  }
  if {[llength $domains] != 1} {
    error "[$inst getName] traces to clocks {$domains}"
  }
  return [lindex $domains 0]
}

# SCAN TWINS
# Each register keeps its name and nets, and takes the scan flop of the same
# function and drive (dfxtp to sdfxtp, dfrtp to sdfrtp, edfxtp to sedfxtp).
# SCD and SCE stay open until the chains are stitched after global placement.
set registers {}
set controller_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_clocked $master] || [is_clock_gate $master]} {
    continue
  }
  if {[regexp {__s[e]?df} [$master getName]]} {
    error "[$inst getName] is a scan flop already"
  }
  if {[regexp $controller_pattern [$inst getName]]} {
    incr controller_registers
    continue
  }
  lappend registers $inst
}

set count [dict create]
set missing {}
foreach inst $registers {
  set domain [clock_domain $inst]
  set name [$inst getName]
  set master [$inst getMaster]
  set twin_name [regsub {__(e?df)} [$master getName] {__s\1}]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend missing [$master getName]
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  odb::dbStringProperty_create $inst scan_domain $domain
  dict incr count $domain
}
if {[llength $missing]} {
  error "no scan twin for [lsort -unique $missing]"
}
global_connect

foreach {domain chains} $chain_plan {
  set registers [expr {[dict exists $count $domain] ? [dict get $count $domain] : 0}]
  puts [format "scan: %-8s %6d registers in %d chains" $domain $registers $chains]
}
puts "scan: $controller_registers clock controller registers left out"

stage_done $build_dir/2_3_scan.odb
