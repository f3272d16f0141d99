# hold repair pads only the ends that miss the hold margin; by default it also keeps slack in hand at ends that
# already meet it, which put over 3,000 buffers on the top's bus stages
set hold_options [list -hold_missed_only]
