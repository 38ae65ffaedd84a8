read_db $::env(INPUT)
save_image -width 1000 $::env(IMAGE)
