# The slow view stands in for the fast one, as when both corners were loaded.
# expect: Liberty corners written apart
# view: rhm_engine_fast.lib
# from: rhm_engine_slow.lib
# checks: liberty
s/rhm_engine_slow/rhm_engine_fast/
