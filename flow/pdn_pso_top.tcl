# Top power grid

# Rails on M1 and M2 and straps on M5 and M6 in the channels and strips, M7 straps over the whole die, supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 stand closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Each partition's M6 supply pins join the M7 straps that cross it
define_pdn_grid -name partitions -macro -cells {pso_slice pso_stress} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
