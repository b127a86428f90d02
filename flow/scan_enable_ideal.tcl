# The scan enable gets its placed tree after global placement. Until then its net is kept out of the
# placer's repairs and timed as ideal, so that some 14,700 unbuffered loads do not steer the timing weights.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
set_ideal_network [get_ports scan_en]
