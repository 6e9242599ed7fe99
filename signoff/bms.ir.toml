# The specification's IR case, one read bank and one write bank with 3 mW in
# each active macro, bounded by bringing every macro to at least 3 mW, which
# also covers the initialization sweep. A macro whose bank is never accessed
# draws its Liberty leakage of 0.129 mW behind its closed bank gate, so
# 2.87 mW is added to each macro, on top of what the workload gives it.
# The case is judged at the slow corner, whose 0.63 V supply the limit is a
# share of, so the added power is drawn as current at that voltage.
[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 2.87
