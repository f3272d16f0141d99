# hold repair pads only the ends that miss the hold margin; by default it also keeps slack in hand at ends that
# already meet it, which put over 3,000 buffers on the top's bus stages
set hold_options [list -hold_missed_only]

# a first setup repair on the global routes that changes only the cells of failing paths. On the top with spare
# cells the whole repair sized every cell together, ended 300 ps worse when timed in full and was taken back
# (RSZ-9930), leaving -87 ps; after a first pass of this kind it left +6.8 ps
set setup_first_options [list -few_cells]
