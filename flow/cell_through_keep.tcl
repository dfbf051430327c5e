# the cell bus repeaters and their output nets stay as placed. the input nets stay free, since a through
# path takes the clock's early and late latency as its hold window, which hold repair fills there
set_dont_touch [get_nets -of_objects [get_ports cell_through_out*]]
set_dont_touch [get_cells -of_objects [get_nets -of_objects [get_ports cell_through_out*]]]
