# Routed layout picture

read_db $::env(PICTURE_DB)
puts "picture: writing $::env(PICTURE_PNG) from $::env(PICTURE_DB)"

save_image -width 640 $::env(PICTURE_PNG)
