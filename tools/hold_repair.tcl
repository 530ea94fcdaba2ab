# hold repair options that OpenROAD's repair_timing does not take
# By default the repair also pads ends that already meet the hold margin, to keep slack in hand
# beyond it. With -hold_missed_only only the ends under the margin get delay.
set hold_repair_options {-hold_missed_only}
