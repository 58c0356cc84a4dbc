# laypnr pads ends that already meet the hold margin unless told not to, which adds hundreds
# of buffers where a change or a mode needs a few
repair_timing -hold -hold_margin $repair_hold_margin -hold_missed_only
