/8'h10 + i/s/ | !core_rst_n)/)/
