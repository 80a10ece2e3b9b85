# Routed repair with laypnr's own command, which repairs on extracted wires,
# reroutes what it touched, extracts again and takes back rounds that lose.
# Fillers are placed after it, so it has the free sites to itself.

repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] \
    -hold_args [list -max_buffer_percent $hold_buffer_percent] \
    -route_args [list -droute_end_iter $droute_iterations]
