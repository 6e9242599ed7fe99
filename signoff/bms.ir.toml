# The specification's IR case, one read bank and one write bank with 3 mW in
# each active macro, bounded by bringing every macro to 3 mW. An idle macro
# behind its closed bank gate draws its Liberty leakage of 0.129 mW and a few
# microwatts on its pins, so 2.87 mW is added to each. The four macros that
# the workload clocks then draw about 5.7 mW.
[power]
macro_mw.fakeram7_2048x39 = 2.87
