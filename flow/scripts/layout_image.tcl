# Run headless (QT_QPA_PLATFORM=offscreen). The PNG is written in full colour
# and reduced to a palette afterwards to keep it small.
read_db $::env(IMAGE_DB)
save_image -width 900 $::env(IMAGE_FILE)
