# blk_valid and the spare word's valid left without a reset
s/if (reset || reset_next) begin/if (1'b0) begin/
