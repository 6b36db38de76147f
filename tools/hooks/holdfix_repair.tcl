# last hold repair of the top's hold-fix stage: only the ends under the margin
repair_timing -hold -hold_margin 5 -hold_missed_only
