# laypnr's tree builder trades skew for timing unless -max_skew bounds it
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
