s/^\(  assign axi_[a-z]*valid = stress_[a-z]*valid\) & axi_valid_enable;/\1;/
