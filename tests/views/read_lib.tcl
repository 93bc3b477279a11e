set library_name $::env(VIEWS_LIBRARY_NAME)
set table [open $::env(VIEWS_TABLE) w]

puts "views: read liberty $::env(VIEWS_LIB)"
if {[catch {read_liberty $::env(VIEWS_LIB)} message]} {
  puts $table "error liberty [string map {"\n" " "} $message]"
  close $table
  exit 1
}
puts $table "read liberty"

set library [sta::find_liberty $library_name]
if {$library eq "NULL" || $library eq ""} {
  puts $table "missing library $library_name"
} else {
  set cell [$library find_liberty_cell dunlin_fxu]
  if {$cell eq "NULL" || $cell eq ""} {
    puts $table "missing cell dunlin_fxu"
  } else {
    puts $table "cell dunlin_fxu"

    # PINS
    # A bus is listed with its bits, and only the bits are compared.
    foreach pin [get_lib_pins $library_name/dunlin_fxu/*] {
      if {[$pin is_bus]} continue
      puts $table "pin [get_name $pin] [sta::get_property $pin direction]"
    }

    # SUPPLIES
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        puts $table "supply [$port name] [sta::get_property $port direction]"
      }
    }
    $ports finish

    # ARCS
    set arcs [concat {*}[get_timing_edges -of_objects [get_lib_cells $library_name/dunlin_fxu]]]
    puts $table "arcs [llength $arcs]"
  }
}

puts $table "end $library_name"
close $table
