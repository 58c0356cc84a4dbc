# the cell mix case names its own hold buffers
set hold_buffer_prefix hold_
