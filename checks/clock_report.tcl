source flow/settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set summary [open $::env(SUMMARY) w]

read_db $::env(CLOCK_DB)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

# clock-path slew limits
# Every set_max_transition -clock_path in the constraints is recorded as it is read, so the limits that
# apply are the ones the mode really sets.
set clock_slew_limits {}
rename set_max_transition constraint_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set objects [lindex $args end]
    set value [lindex $args end-1]
    set clocks {}
    foreach object $objects {
      if {[catch {get_name $object} name] || [llength [get_clocks -quiet $name]] != 1} {
        error "set_max_transition -clock_path on something other than a clock: $args"
      }
      lappend clocks $name
    }
    lappend ::clock_slew_limits [list $value $clocks]
  }
  constraint_set_max_transition {*}$args
}

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
source $platform_dir/setRC.tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# rising arrival of one clock at a pin, in ns
proc rise_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set value [expr {[$path arrival] * 1e9}]
      if {$arrival eq "" || $value > $arrival} {
        set arrival $value
      }
    }
  }
  $paths finish
  return $arrival
}

if {$mode in {food baggage}} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach macro [get_cells -hierarchical -filter "ref_name == $sram_name"] {
    set pin [get_pins -of_objects $macro -filter "name == A_CLK"]
    dict set sinks [get_full_name $pin] $pin
  }

  set insertions {}
  set core_count 0
  set reg_count 0
  dict for {name pin} $sinks {
    set core [rise_arrival $pin clk_core]
    set reg [rise_arrival $pin clk_reg]
    if {$core ne ""} {
      lappend insertions [list $core $name clk_core]
      incr core_count
    } elseif {$reg ne ""} {
      lappend insertions [list $reg $name clk_reg]
      incr reg_count
    } elseif {[string match */A_CLK $name]} {
      error "no clk_core arrival at $name"
    }
  }
  if {$core_count == 0 || $reg_count == 0} {
    error "found $core_count clk_core and $reg_count clk_reg sinks"
  }
  set insertions [lsort -real -index 0 $insertions]
  foreach clock {clk_core clk_reg} {
    set arrivals [lmap insertion $insertions {expr {[lindex $insertion 2] eq $clock ? [lindex $insertion 0] : [continue]}}]
    set own_skew($clock) [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  }
  lassign [lindex $insertions 0] earliest earliest_pin
  lassign [lindex $insertions end] latest latest_pin
  set report [open $::env(SINK_REPORT) w]
  foreach insertion $insertions {
    puts $report [format "%.4f %s %s" {*}$insertion]
  }
  close $report
  puts $summary [format "insertion %s %s sinks %d clk_core %d clk_reg %d max %.4f at %s min %.4f at %s skew %.4f core_skew %.4f reg_skew %.4f" \
    $mode $corner [llength $insertions] $core_count $reg_count $latest $latest_pin $earliest $earliest_pin \
    [expr {$latest - $earliest}] $own_skew(clk_core) $own_skew(clk_reg)]
}

# slew at every pin of the limited clocks' networks
set checked 0
set over 0
set worst_margin ""
set worst_text ""
if {[llength $clock_slew_limits] > 0} {
  set network_pins {}
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      dict set network_pins [get_full_name $pin] $pin
    }
    foreach port [get_ports -quiet [$net getName]] {
      dict set network_pins [get_full_name $port] [sta::get_port_pin $port]
    }
  }
  dict for {name pin} $network_pins {
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set limit ""
    foreach entry $clock_slew_limits {
      lassign $entry value clocks
      foreach clock $clocks {
        if {$clock in $pin_clocks && ($limit eq "" || $value < $limit)} {
          set limit $value
        }
      }
    }
    if {$limit eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr checked
    set margin [expr {$limit - $slew}]
    if {$margin < 0 && [incr over] <= 20} {
      puts "slew over limit: $name $slew ns against $limit ns"
    }
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
      set worst_text [format "%.4f at %s limit %s" $slew $name $limit]
    }
  }
  if {$checked == 0} {
    error "clock-path slew limits set but no clock network pin carries a limited clock"
  }
}
puts $summary "slew $mode $corner limits [llength $clock_slew_limits] pins $checked over $over worst $worst_text"
close $summary
