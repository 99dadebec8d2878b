# REGISTER ARRAYS AS FLOPS
# The memory passes of synthesis would fold the read-address registers of
# small arrays into their read ports and map them back as unnamed flops, and
# widen some words. Mapped here, before them, every array bit and address
# register keeps its RTL name, so the equivalence check can pair them.
memory_collect
memory_map
