# TEST ENABLE DURING PLACEMENT
# Read by the flow only, last, from synthesis through placement: the clock
# gates' test enable is held at 0 again, as the functional constraints hold
# it. Left free from synthesis on, it was buffered inside global placement,
# whose timing-driven steps keep the buffers, and the placer then drew the
# gates towards those buffers: 49 of the scheduler's clock gates stood more
# than 30 um from their registers (S7: 21), and after the tree 976 endpoints,
# led by the gates' enables, missed setup by up to 75.8 ps (S9). The tree
# stage frees it again and buffers it where the gates stand
# (flow/hooks/post_cts.tcl, post_cts_top.tcl).
set_case_analysis 0 [get_ports test_mode]
