# Layout picture

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place"}]
read_db build/$level/$stage.odb
save_image -width 1600 build/$level/${level}_$stage.png
