# REGISTER ARRAYS
# Arrays become flip-flops here, word by word, before synthesis can widen their words or
# move a read address register into the read port. Every flip-flop then keeps the name of
# its RTL element (array[word][bit]), which is how the sign-off pairs netlist and RTL
# registers.
memory_map

# A read past the last word of an array whose depth is no power of two reads 0, as it
# does in the sign-off's reading of the RTL.
setundef -undriven -zero
