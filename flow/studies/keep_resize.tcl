# Study keep_resize: timing-driven placement reverts its virtual repairs
set place_keep_resize_below_overflow 0
