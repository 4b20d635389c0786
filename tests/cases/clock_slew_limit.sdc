# deliberate fault: a clock path slew limit of 50 ps, which no pin of the tree meets, so clock_checks must fail
set_max_transition 0.05 -clock_path [all_clocks]
