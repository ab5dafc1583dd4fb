# NODE-FETCH BUS DRIVERS
# Planned in their band (flow/scripts/bus_band.tcl), the hop nets run 170 um
# of M6 each, and the slew at their loads is then mostly the wire's: on the
# stage's own extraction at SS the medians were 259 ps behind the INVx8
# drivers of the west column and channel 3, 247 ps behind channel 1's INVx13
# and 218 ps behind channel 2's BUFx24 repeaters, with the worst load
# 324.7 ps against the Liberty limit of 320 (run 30). This stage gives the
# drivers of each hop named in bus_driver_flavors the same cell in a faster
# threshold flavor, every bit alike, so that the bus keeps the same stages
# and repeaters for every bit. The flavors share their layout, so no wire
# changes, and the extraction of the input stands.
source $::env(LEVEL_SETTINGS)
source $::env(LEVEL_CLOSURE)
source [string map {_closure.tcl _eco.tcl} $::env(LEVEL_CLOSURE)]
set level_dir $::env(LEVEL_DIR)
set drivers_input $::env(DRIVERS_INPUT)
set drivers_output $::env(DRIVERS_OUTPUT)

# Each hop's prefix, and the flavor that its drivers take.
set bus_driver_flavors {
  nf_west_data     SL
  bus_repeated     SL
  nf_channel3_data SL
}

read_db $level_dir/$drivers_input.odb
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
dict for {prefix flavor} $bus_driver_flavors {
  set count 0
  set masters [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match "${prefix}*" $name] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      error "hop net $name has no driver"
    }
    set old [$driver getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$old getName] all stem from]} {
      error "driver [$driver getName] of $name is [$old getName], not a cell of the kit's three flavors"
    }
    set new [$db findMaster ${stem}$flavor]
    if {$new eq "NULL"} {
      error "no master ${stem}$flavor for [$driver getName]"
    }
    if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
      error "${stem}$flavor differs in size from [$old getName]"
    }
    if {$from ne $flavor} {
      $driver swapMaster $new
      incr swapped
    }
    dict incr masters [$new getName]
    incr count
  }
  if {$count == 0} {
    error "no two-pin hop net starts with $prefix"
  }
  if {[dict size $masters] != 1} {
    error "the drivers of $prefix are not one cell: $masters"
  }
  puts "Drivers of $prefix: $count, now [dict keys $masters]"
}
puts "Drivers swapped: $swapped"
write_db $level_dir/$drivers_output.odb
file copy -force $level_dir/$drivers_input.spef $level_dir/$drivers_output.spef
