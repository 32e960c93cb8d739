Compact outline, power of the clock tree and of power recovery
==============================================================

Compact-3 closed timing and the hold-cell count but used 13.009 mW of standard-cell power at full
load, 0.237 mW over route-7. The excess sat in the clock (buffers below the bank gates and the
trunk) and in the buffers of the request distribution. Three variants of compact-3's settings
were built side by side to the final layout, each at four threads, and measured with the same
power runs (seed 1 shown, the three seeds agree within 2 uW).

======== ================================================ ============ ============ ============ ============ ==========
Run      Change from compact-3                            Cells mW     Clock mW     Skew SS      Setup SS     Hold FF
======== ================================================ ============ ============ ============ ============ ==========
a        power recovery also after the tree's setup       12.979       4.891        59.6 ps      +13.3 ps     +5.1 ps
         repair, recovery margin 5 ps instead of 10 ps
b        a, and sink clusters of 32 instead of 24         12.895       4.804        54.3 ps      +14.9 ps     +5.0 ps
c        a, and sink clusters of 40 within 50 um          13.259       4.888        65.2 ps      +19.8 ps     +5.0 ps
======== ================================================ ============ ============ ============ ============ ==========

Setup and hold are the flow's figures after the ECO round on extracted wires, and every variant
routed with no violation. Recovering power ahead of hold repair took 0.03 mW more. Larger sink
clusters shortened the leaf level of the tree: at 32 sinks the clock lost 0.087 mW and the skew
fell to 54.3 ps, while at 40 sinks over a wider diameter the leaf nets grew long enough for repair
to buffer them again, and the skew broke the 60 ps limit. Variant b's settings were kept.

Variant b is still 0.123 mW, 1.0%, over route-7's 12.772 mW in the project's power runs. Its
remaining excess is in the clock trunk and the request distribution, whose nets run from the
south strip to both tiers.

Not run: the sign-off command's other checks, scan and equivalence on these layouts.
