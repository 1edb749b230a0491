source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

# REGISTER GROUPS
# Each register is named as in the RTL and, as synthesis may name a flop after the wire
# that it drives, by that wire too.
set lane_outputs {
  {g_lane*.u_lane.term_e_q* g_lane*.u_lane.term_e[*}
  {g_lane*.u_lane.term_c_q* g_lane*.u_lane.term_c[*}
}
set weighted_terms {
  {u_reduce.weight_te_q* u_reduce.g_f_rows[*}
  {u_reduce.weight_f_te_q* u_reduce.g_s_rows[*}
  {u_reduce.weight_tc_q* u_reduce.h_ff_rows[*}
  {u_reduce.weight_f_tc_q* u_reduce.h_fs_rows[*}
  {u_reduce.weight_ff_tc_q* u_reduce.h_ss_rows[*}
}
set carry_save_sums {
  {u_reduce.tree_g_f_q*} {u_reduce.tree_g_s_q*} {u_reduce.tree_h_ff_q*} {u_reduce.tree_h_fs_q*}
  {u_reduce.tree_h_ss_q*}
}
set resolved_sums {
  {u_reduce.sum_g_f_q*} {u_reduce.sum_g_s_q*} {u_reduce.sum_h_ff_q*} {u_reduce.sum_h_fs_q*}
  {u_reduce.sum_h_ss_q*}
}
set accumulators {
  {u_reduce.acc_g_f_q* u_reduce.g_f[*}
  {u_reduce.acc_g_s_q* u_reduce.g_s[*}
  {u_reduce.acc_h_ff_q* u_reduce.h_ff[*}
  {u_reduce.acc_h_fs_q* u_reduce.h_fs[*}
  {u_reduce.acc_h_ss_q* u_reduce.h_ss[*}
}

# The four-lane fan-in is the reduction's tree: the carry-save stage and the adder that
# resolves it.
set groups [list \
  accumulator_loop $accumulators $accumulators \
  lane_products $lane_outputs $weighted_terms \
  lane_fan_in [concat $weighted_terms $carry_save_sums] [concat $carry_save_sums $resolved_sums]]

proc registers {registers} {
  set found {}
  foreach names $registers {
    set cells {}
    foreach pattern $names {
      lappend cells {*}[get_cells -quiet $pattern]
    }
    if {![llength $cells]} {
      error "no register matches [join $names { or }]"
    }
    lappend found {*}$cells
  }
  return $found
}

# Worst slack in ps over the group's paths and the number of endpoints that have one.
proc group_slack {from to side} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side \
              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set endpoints 0
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr endpoints
  }
  return [list $worst $endpoints]
}

proc measure {} {
  set corner [open_corner]
  set failed 0
  foreach {name from_patterns to_patterns} $::groups {
    set from [registers $from_patterns]
    # Functional inputs only, because scan stitching adds short paths into SI.
    set to [get_pins -of_objects [registers $to_patterns] -filter "lib_pin_name == D"]
    foreach side {max min} check {setup hold} {
      lassign [group_slack $from $to $side] worst endpoints
      if {$worst eq ""} {
        error "$name has no timed $check path"
      }
      puts [format "%s %s %s slack_ps %.1f endpoints %d" $name $check $corner $worst $endpoints]
      if {$worst < 0} {
        set failed 1
      }
    }
  }
  puts "RESULT $corner [expr {$failed ? {FAIL} : {PASS}}]"
}

if {[catch measure message]} {
  puts "RESULT ERROR $message"
  exit 1
}
