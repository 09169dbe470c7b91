# the top's ECO is the bank's: threshold swaps for setup and slew, and hold buffers only where hold misses, whose
# nets are routed in a scratch session with every other net held as special wiring. the top's stage until
# fxs_switch.15 only swapped thresholds, so that a hold miss left after the detailed route stayed
source flow/ingress_bank/eco.tcl
