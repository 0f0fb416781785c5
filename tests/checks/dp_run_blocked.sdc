# Deliberately wrong input for the corner report's dp_run section: the functional
# constraints with test_mode held high, so that the reset mux passes rst_n and dp_run
# reaches no decoder pin.
source constraints/pnie_chip.func.sdc
set_case_analysis 1 [get_ports test_mode]
