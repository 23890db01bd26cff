# Tynset-EC memory BIST mode

# The BIST runs at speed on clk_core with the AFE and ring clocks and port budgets of the functional mode. A ring register starts it, not a pin, so no case analysis can separate its paths, and the functional constraints apply unchanged.
source [file join [file dirname [info script]] tynset_func.sdc]
