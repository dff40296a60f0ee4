/(orbit_load | !rst_n)/s/ | !rst_n//
