set started [clock seconds]

# INPUTS
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set out [setting FLAT_OUT build/flat/${mode}_$corner]
set checks [setting FLAT_CHECKS "timing bus skew"]
set platform_dir [setting PLATFORM_DIR]
set top_netlist [setting FLAT_TOP_NETLIST]
set part_netlist [setting FLAT_PART_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set part_spef [setting FLAT_PART_SPEF]
set edits [setting FLAT_EDIT]

file mkdir $out
set results [open $out/results.tsv w]
set summary [open $out/summary.txt w]

proc record {args} {
  puts $::results [join $args \t]
  flush $::results
}

proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc give_up {text} {
  record error $text
  note "ERROR $text"
  close $::results
  close $::summary
  exit 1
}

note "Flat timing of rbu_top, mode $mode, corner $corner"
record session $mode $corner
if {$mode ni {func shift}} { give_up "unknown mode $mode" }
if {$corner ni {SS FF}} { give_up "unknown corner $corner" }
foreach {label file} [list top_netlist $top_netlist part_netlist $part_netlist platform $platform_dir] {
  if {$file eq "" || ![file exists $file]} { give_up "$label $file is missing" }
  record input $label $file
}

# LIBRARIES
namespace eval part_settings { source flow/scripts/rbu_part_settings.tcl }
namespace eval top_settings { source flow/scripts/rbu_top_settings.tcl }
set vt_flavors [lsort -unique [concat $part_settings::vt_flavors $top_settings::vt_flavors]]
set memory_masters [lsort -unique [concat $part_settings::memory_masters $top_settings::memory_masters]]
suppress_msg 1212

# The kit's ICG views put a when condition on the CLK to GCLK fall arc, and OpenSTA then passes no
# clock through a gate whose SE or ENA is tied high, which leaves shift mode's gated registers
# untimed. A run-time copy without that condition is read instead.
proc clock_gate_view {file} {
  set copy [file join $::out liberty [file tail $file]]
  file mkdir [file dirname $copy]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";(\s*cell_fall)} $text {\1} text]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  record liberty_fix [file tail $file] $count
  return $copy
}

set library_dir $platform_dir/lib/NLDM
foreach flavor $vt_flavors {
  set vt ${flavor}VT
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty [clock_gate_view $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
# The memories have a typical view only, so every corner reads that one.
foreach master $memory_masters {
  read_liberty $library_dir/$master.lib
}

# NETLISTS
# The partition is linked as its own netlist, never as its Liberty view, so no rbu_part view is read.
read_verilog $top_netlist
read_verilog $part_netlist
if {[catch {link_design -no_black_boxes rbu_top} message]} { give_up "link: $message" }
set partitions [lsort [lmap cell [get_cells -filter "ref_name == rbu_part" *] { get_full_name $cell }]]
record partitions {*}$partitions
if {[llength $partitions] != 8} { give_up "[llength $partitions] instances of rbu_part, wanted 8" }
note "linked [llength [get_cells -hierarchical *]] leaf and partition instances"

# PARASITICS
proc read_parasitics {file path} {
  set label [expr {$path eq "" ? "rbu_top" : $path}]
  if {$file eq "" || ![file exists $file]} {
    record spef $label missing $file
    note "NO PARASITICS for $label: $file is missing"
    return
  }
  set divider /
  catch { set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1] }
  sta::set_path_divider $divider
  if {$path eq ""} {
    set status [catch {read_spef $file} message]
  } else {
    set status [catch {read_spef -path $path $file} message]
  }
  sta::set_path_divider /
  if {$status} {
    record spef $label unreadable $file
    note "UNREADABLE PARASITICS for $label: $message"
    return
  }
  record spef $label read $file
  incr ::spef_count
}

set spef_count 0
read_parasitics $top_spef ""
foreach partition $partitions {
  read_parasitics $part_spef $partition
}
note "parasitics read for $spef_count of [expr {[llength $partitions] + 1}] netlists"

# CONSTRAINTS
# The SDC's port budgets count from the mean clock arrival, which it finds only with the tree built.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(RBU_SDC_MODE)
if {[catch {source flow/constraints/rbu_top.sdc} message]} { give_up "rbu_top.sdc: $message" }
set_propagated_clock [all_clocks]

# The top's SDC sees each partition as one Liberty view, so it has no derate for the memories
# inside. Flat timing gives them the partition SDC's 10% for a typical-only view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

foreach edit $edits {
  note "EDIT $edit"
  record edit $edit
  source $edit
}

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $out/annotation.rpt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "cannot read report_parasitic_annotation"
}

# A driver with no load has no wire to extract (unused APB address bits), so it is left out.
set unloaded 0
set section ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
    continue
  }
  if {$name eq "" || $section ne "none"} continue
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL" || $pin eq ""} continue
  if {[llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} {
    incr unloaded
    record unloaded $name
  }
}
set unannotated [expr {$unannotated - $unloaded}]
record annotation $unannotated $partial $unloaded
note "$unannotated unannotated and $partial partially annotated drivers, $unloaded drivers without a load"

# TIMING
if {"timing" in $checks} {
  foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    record slack $check $worst $total $violations
    note [format "%-5s WNS %9.1f ps  TNS %12.1f ps  %d violating endpoints" $check $worst $total $violations]
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/$check.rpt
  }
}

# NODE-FETCH BUS
# Each bit is traced from its entry port through data pins only, a register level at a time.
# Scan inputs and outputs, scan enables and clock-gate enables are no data path. Objects are kept
# rather than names, because a bus bit's name reads as a pattern.
proc data_fanout {pins} {
  set data_pins {}
  set ports {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      if {![string match scan_* [get_full_name $pin]]} { lappend ports [get_full_name $pin] }
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
      lappend data_pins $pin
    }
  }
  return [list $data_pins [lsort -unique $ports]]
}

proc output_pins {instances} {
  set pins {}
  foreach instance $instances {
    lappend pins {*}[get_pins -of_objects $instance -filter "direction == output"]
  }
  return $pins
}

if {"bus" in $checks && $mode eq "func"} {
  set stage_names [dict keys $top_settings::bus_stages]
  record bus_stages {*}$stage_names
  set port_of {}
  foreach port [get_ports nf_*] { dict set port_of [get_full_name $port] $port }
  set bits [list nf_in_valid]
  for {set index 0} {$index < 256} {incr index} { lappend bits "nf_in_data\[$index\]" }

  # Registers and their data pins by bit and level
  set deepest 6
  set levels {}
  foreach bit $bits {
    if {![dict exists $port_of $bit]} { give_up "no port $bit" }
    set frontier [dict get $port_of $bit]
    for {set level 0} {$level <= $deepest && [llength $frontier]} {incr level} {
      lassign [data_fanout $frontier] data_pins ports
      foreach port $ports { record bus_exit $bit $port $level }
      if {![llength $data_pins]} break
      set registers {}
      foreach pin $data_pins { dict set registers [get_full_name [$pin instance]] [$pin instance] }
      record bus_trace $bit [expr {$level + 1}] {*}[dict keys $registers]
      dict set levels $bit [expr {$level + 1}] [list [dict values $registers] $data_pins]
      set frontier [output_pins [dict values $registers]]
    }
  }

  # Segments: entry port to stage 1, stage to stage, last stage to exit port
  set stage_count [llength $stage_names]
  set segments {}
  for {set segment 1} {$segment <= $stage_count + 1} {incr segment} {
    set from {}
    set to {}
    set bit_of {}
    foreach bit $bits {
      if {$segment <= $stage_count} {
        if {![dict exists $levels $bit $segment]} continue
        foreach pin [lindex [dict get $levels $bit $segment] 1] {
          lappend to $pin
          dict set bit_of [get_full_name $pin] $bit
        }
      } else {
        set exit [string map {nf_in_ nf_out_} $bit]
        if {![dict exists $port_of $exit]} continue
        lappend to [dict get $port_of $exit]
        dict set bit_of $exit $bit
      }
      if {$segment == 1} {
        lappend from [dict get $port_of $bit]
      } elseif {[dict exists $levels $bit [expr {$segment - 1}]]} {
        lappend from {*}[lindex [dict get $levels $bit [expr {$segment - 1}]] 0]
      }
    }
    lappend segments $segment $from $to $bit_of
  }

  foreach {side check} {max setup min hold} {
    set worst ""
    foreach {segment from to bit_of} $segments {
      set found {}
      if {[llength $from] && [llength $to]} {
        foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 100000 \
                       -endpoint_path_count 1] {
          set name [get_full_name [get_property $end endpoint]]
          if {![dict exists $bit_of $name]} continue
          set bit [dict get $bit_of $name]
          set slack [get_property $end slack]
          if {[dict exists $found $bit] && [dict get $found $bit] <= $slack} continue
          dict set found $bit $slack
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_property $end startpoint] [get_property $end endpoint]]
          }
        }
      }
      foreach bit $bits {
        record bus_slack $bit $segment $check [expr {[dict exists $found $bit] ? [dict get $found $bit] : "none"}]
      }
    }
    if {$worst ne ""} {
      report_checks -from [lindex $worst 1] -to [lindex $worst 2] -path_delay $side \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/bus_$check.rpt
    }
  }
  note "node-fetch bus: [llength $bits] bits traced through [expr {$stage_count + 1}] segments"
}

# PORT SKEW
# Clock arrival of a register, midway between its early and late rising edge
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc on_clk {pin} {
  return [expr {"clk" in [lmap clock [get_property $pin clocks] { get_full_name $clock }]}]
}

# Clock pins of flops on clk. Clock gates and memories are no sinks of the tree.
proc flop_clock_pins {instances} {
  set pins {}
  set seen {}
  foreach instance $instances {
    set name [get_full_name $instance]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set master [get_property $instance ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    foreach pin [get_pins -of_objects $instance -filter "is_register_clock == 1"] {
      if {[on_clk $pin]} { lappend pins $pin }
    }
  }
  return $pins
}

proc register_instances {pins} {
  set instances {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "D"
        && ![get_property $pin is_register_clock]} continue
    lappend instances [$pin instance]
  }
  return $instances
}

if {"skew" in $checks && $mode eq "func"} {
  set total 0.0
  set count 0
  set part_total 0.0
  set part_count 0
  foreach pin [flop_clock_pins [all_registers -cells -edge_triggered]] {
    set time [arrival $pin]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
    if {[string match u_part*/* [get_full_name $pin]]} {
      set part_total [expr {$part_total + $time}]
      incr part_count
    }
  }
  if {!$count} { give_up "no register of clk has a clock arrival" }
  record skew_mean all [expr {$total / $count}] $count
  record skew_mean partitions [expr {$part_count ? $part_total / $part_count : 0}] $part_count

  # Both sides of every data port of every partition
  set test_ports {clk scan_en test_mode scan_in* scan_out*}
  foreach partition $partitions {
    foreach port [get_pins $partition/*] {
      set name [lindex [split [get_full_name $port] /] end]
      set test 0
      foreach pattern $test_ports { if {[string match $pattern $name]} { set test 1 } }
      if {$test} continue
      set drivers [register_instances [get_fanin -to $port -flat -startpoints_only]]
      set loads [register_instances [get_fanout -from $port -flat -endpoints_only]]
      if {[get_property $port direction] eq "input"} {
        set sides [list top $drivers partition $loads]
      } else {
        set sides [list partition $drivers top $loads]
      }
      foreach {side instances} $sides {
        foreach pin [flop_clock_pins $instances] {
          record skew_register partition_ports $side [get_full_name $port] [get_full_name $pin] [arrival $pin]
        }
      }
    }
  }

  # Top port paths of clk, in the west and east columns
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[string match apb_* $name] || [string match scan_* $name] || $name in {rst_n test_mode}} continue
    if {[get_property $port direction] eq "input"} {
      set instances [register_instances [get_fanout -from $port -flat -endpoints_only]]
    } else {
      set instances [register_instances [get_fanin -to $port -flat -startpoints_only]]
    }
    foreach pin [flop_clock_pins $instances] {
      record skew_register top_ports top $name [get_full_name $pin] [arrival $pin]
    }
  }
  note "port skew: clock arrivals of $count registers, and of those on partition and top port paths"
}

record end [expr {[clock seconds] - $started}]
note "finished in [expr {[clock seconds] - $started}] s"
close $results
close $summary
exit 0
