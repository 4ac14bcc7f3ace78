# Clock trees of the four- and eight-fold buffers alone, without the sixteen-fold one
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
