s/pin("buf_start")/pin("buf_begin")/
