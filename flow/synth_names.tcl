# Register names kept through synthesis

# Map every register array to flip-flops word by word, ahead of synthesis. Left to the memory passes, write ports
# with constant addresses merge and the array is widened (the rewriter's coarse rotation became three 256-bit words),
# so that its flip-flops no longer carry the RTL's word and bit and the sign-off cannot pair them with the RTL.
memory_map
