#!/usr/bin/env tclsh
# usage: tclsh flow/macro_views.tcl OUTPUT_DIR

set output_dir [lindex $argv 0]
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $output_dir

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc spit {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

foreach macro $macros {
  # LIBERTY
  # The 0.04 ns max_transition on the address and mask buses is met by no
  # sky130hd driver at the slow corner and stops repair_design (RSZ-0090).
  # Repair holds those pins to 0.5 ns, the views' default for other inputs.
  set removed 0
  set lines {}
  foreach line [split [slurp $sram_dir/lib/${macro}_TT_1p8V_25C.lib] "\n"] {
    if {[regexp {^(\s*)max_transition\s*:\s*0\.04\s*;} $line -> indent]} {
      incr removed
      lappend lines "${indent}max_transition : 0.5;"
      continue
    }
    lappend lines $line
  }
  if {$removed == 0} {
    error "$macro: no 0.04 ns max_transition found in the Liberty view"
  }
  spit $output_dir/${macro}_TT_1p8V_25C.lib [join $lines "\n"]

  # LEF
  # The LEF carries no antenna data, so every input pin gets a gate area
  # and the router protects the nets that reach it.
  set added 0
  set lines {}
  set in_pin 0
  foreach line [split [slurp $sram_dir/lef/$macro.lef] "\n"] {
    lappend lines $line
    if {[regexp {^\s*PIN\s+} $line]} {
      set in_pin 1
    } elseif {$in_pin && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      lappend lines "      ANTENNAGATEAREA 0.06 ;"
      incr added
      set in_pin 0
    } elseif {[regexp {^\s*PORT\b} $line]} {
      set in_pin 0
    }
  }
  if {$added == 0} {
    error "$macro: no input pin found in the LEF"
  }
  spit $output_dir/$macro.lef [join $lines "\n"]
  puts "$macro: removed $removed pin limits, added antenna area to $added inputs"
}
