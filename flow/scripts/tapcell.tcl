# rows cut around the blocks, and the slivers between a block's keep-out and its neighbour dropped, since no cell fits there and their rails reach no stripe
cut_rows -row_min_width $::env(ROW_MIN_WIDTH)
