# Hold repair of the layout tool without its own padding
# laypnr pads hold ends that meet the margin narrowly, for coupling and variation (RSZ-9495): about 2,000
# hold buffers at global route and 1,200 after routing in revision C's first runs, beyond the margin that
# the flow asks for. -hold_missed_only keeps only that margin. The flow's scripts take the options from
# ::hold_repair_options, and the flow's own repair steps get them through repair_timing_helper.
set ::hold_repair_options {-hold_missed_only}
if {[info commands repair_timing_helper] ne "" && [info commands repair_timing_helper_padded] eq ""} {
  rename repair_timing_helper repair_timing_helper_padded
  proc repair_timing_helper {args} {
    repair_timing_helper_padded {*}$args {*}$::hold_repair_options
  }
}
