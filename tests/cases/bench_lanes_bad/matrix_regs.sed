# Applied to a copy of rtl/matrix_regs.v: a matrix element takes the second lane's accumulator when that lane
# does not write it, and the first lane's when it does, so at two lanes the stream output must differ from the
# reference results.
s/if (lane_hit\[i\]) begin/if (!(lane_hit[i])) begin/
