# A small picture of the final layout for the README, from the database that
# sign-off reads.
read_db $::env(PICTURE_DB)
save_image -resolution $::env(PICTURE_UM_PER_PIXEL) $::env(PICTURE_OUT)
