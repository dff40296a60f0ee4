# Layout picture

set level $::env(LEVEL)
read_db build/$level/6_place.odb
save_image -width 1600 build/$level/$level.png
