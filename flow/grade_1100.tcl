# IR ESTIMATE
# The SRAMs' power follows the clock: 4.4 and 2.75 mW of estimate at 1.1 GHz,
# plus the Liberty leakage and gated-clock share that 1.0's figures hold.
set ir_macro_power {fakeram_256x64 5.8e-3 fakeram7_128x64 4.15e-3}   ;# watts
