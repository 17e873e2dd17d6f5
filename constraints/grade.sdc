# Speed grade: the core clock period, the one place that sets it.
# Release 2.0 is the 166.7 MHz grade: a 666.7 MS/s DAC over four.
# (Releases 1.x are the 150 MHz grade, 6.666 ns, built from their commits.)
set core_period 6.0
