Runs
====

Each row is one run of a level's flow. Timing is at SS with ideal clocks until a clock tree is built. Overflow is
from global routing. Area is the standard-cell count and area, taps included.

===  ==========  ========  ==================  ========  ========  =========  ========  ===  =======================
Run  Date        Level     Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area
===  ==========  ========  ==================  ========  ========  =========  ========  ===  =======================
P1   2026-12-22  tci_part  detailed placement  +9.1      0         +19.8      not run   -    13,415 cells, 1,571 um2
T1a  2026-12-22  tci_top   detailed placement  +8.9      0         -          not run   -    39,250 cells
T1   2026-12-22  tci_top   global route        -5.7      -16       +19.7      0         -    38,399 cells
T2   2026-12-22  tci_top   global route        -1.5      -1.5      -          0         -    38,399 cells
T3   2026-12-22  tci_top   global route        +6.0      0         +19.4      0         -    38,080 cells
===  ==========  ========  ==================  ========  ========  =========  ========  ===  =======================

Records: "P1: partition trial placement" and "T1: top-level trial placement". The bench's figures (733 batch cycles, 1,052 for
identical candidates, 11-cycle latency at every bank) come from the RTL and are in the README.
