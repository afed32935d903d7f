source constraints/func.sdc

# A clock-path slew limit of 20 ps, which no cell of the kit can drive into a
# tree of this size.
set_max_transition 0.02 -clock_path [all_clocks]
