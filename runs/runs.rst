Runs
====

Each row is one run of a level's flow. Timing is at SS with ideal clocks until a clock tree is built, then with
propagated clocks, and from P2 on with extracted parasitics. Hold is the worse of SS and FF once both are loaded.
Overflow is from global routing, and DRC counts the router's and the rule deck's markers in sign-off. Area is the
standard-cell count and area, taps included.

===  ==========  ========  ==================  ========  ========  =========  ========  ===  =======================
Run  Date        Level     Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area
===  ==========  ========  ==================  ========  ========  =========  ========  ===  =======================
P1   2026-12-22  tci_part  detailed placement  +9.1      0         +19.8      not run   -    13,415 cells, 1,571 um2
T1a  2026-12-22  tci_top   detailed placement  +8.9      0         -          not run   -    39,250 cells
T1   2026-12-22  tci_top   global route        -5.7      -16       +19.7      0         -    38,399 cells
T2   2026-12-22  tci_top   global route        -1.5      -1.5      -          0         -    38,399 cells
T3   2026-12-22  tci_top   global route        +6.0      0         +19.4      0         -    38,080 cells
P2   2026-12-23  tci_part  GDS, sign-off       -13.2     -48.9     +5.0       0         10k  15,042 cells, 1,733 um2
T4   2026-12-23  tci_top   global route        -27.9     -71.6     +7.9       not done  -    +2,802 hold buffers
P3   2026-12-23  tci_part  GDS, sign-off       -22.9     -22.9     -1.9       0         0    15,567 cells, 1,819 um2
T5   2026-12-23  tci_top   detailed route      -52.8     -131      +7.0       0         4k   45,058 cells
P4   2026-12-23  tci_part  ECO, sign-off       +16.3     0         +1.0       0         0    15,567 cells, 1,819 um2
T6   2026-12-23  tci_top   GDS                 -84.8     -595      -29.6      0         0    40,579 cells
T6b  2026-12-23  tci_top   global route        -0.7      -0.7      +5.8       0         -    40,526 cells
T7   2026-12-23  tci_top   GDS, sign-off       -90.5     -1,310    -77.3      0         0    45,307 cells with taps
P5   2026-12-23  tci_part  ECO, sign-off       +16.3     0         +1.0       0         0    1,819 um2, as P4
T8a  2026-12-23  tci_top   global route        -45.5     -45.5     +9.7       0         -    trial, stopped in routing
T8   2026-12-24  tci_top   global route        +5.4      0         +9.4       0         -    43,192 cells with taps
T8b  2026-12-24  tci_top   global route        +5.4      0         +9.4       0         -    as T8, clock nets renamed
T9   2026-12-24  tci_top   clock tree          -         -         -          -         -    stopped for T9b
T9b  2026-12-24  tci_top   global route        +5.3      0         +6.1       0         83   41,390 cells, stopped in routing
T9c  2026-12-24  tci_top   detailed route      -         -         -          0         25   clock nets' rules off, stopped
T9d  2026-12-24  tci_top   routed, by check    -10.3     -42.2     -14.8      0         25   as T9b, route bounded
T10  2026-12-24  tci_top   routed, by check    -0.2      -0.2      -8.7       0         0    as T9d, ECO stage failed
T11  2026-12-24  tci_top   ECO, sign-off       +3.6      0         +1.1       0         0    44,432 cells with taps
R1   2026-12-25  both      release, sign-off   +3.6      0         +1.0       0         0    as T11, from a clean clone
R2   2026-12-25  both      release, sign-off   +3.6      0         +1.0       0         0    as R1, on a new machine
T12  2026-12-25  tci_top   ECO, sign-off       -7.9      -21.1     -8.6       0         36   trunk on its rule, by check
R3   2026-12-25  both      GDS, sign-off       +11.0     0         +0.8       0         1    release 1.1 candidate
T13  2026-12-25  tci_top   GDS, by check       +10.1     0         +3.2       0         0    R3 with the trunk keep-out
R4   2026-12-25  both      release, sign-off   +10.1     0         +0.6       0         0    release 1.1, 44,020 cells
E1   2026-12-26  tci_top   ECO, by check       +10.1     0         +2.9       -         0    on R4's start, 38 cells added
R5   2026-12-26  both      release, sign-off   +10.1     0         +0.6       0         0    release 1.2, 44,056 cells
T14  2026-12-26  both      detailed placement  +8.1      0         -          not run   -    0.9375 ns, 37,131 top cells
P6   2026-12-26  tci_part  final files         +16.0     0         +5.2       0         0    0.9375 ns, 16,135 cells
R6   2026-12-26  both      global route        -28.6     -         +7.6       -         -    0.9375 ns, stopped in routing
T15  2026-12-26  tci_top   detailed placement  +26.2     0         -          not run   -    lane change, 41,545 cells
R7   2026-12-26  both      GDS, sign-off       +16.3     0         +3.5       0         0    1.3 candidate, 42,622 cells
R8   2026-12-27  both      GDS, sign-off       +15.1     0         +2.4       0         0    RTL fixes, 42,792 cells
===  ==========  ========  ==================  ========  ========  =========  ========  ===  =======================

Records: "P1: partition trial placement", "T1: top-level trial placement", "P2: partition first full pass", "T4: first
top-level clock trees", "P3: partition at RTL freeze", "T5: top first full pass", "P4: partition timing ECO", "T6:
top with balanced clock gates and delay cells for hold" (which covers T6b), "T7: top sign-off and supply grid"
(which covers the sign-off of T6's database), "T8: top with the candidate buffers at the north end and a designed
clock" (which covers T8a, T8b and P5), "T9: partition input transitions, candidate buffer clocks and a routable
trunk" (which covers T9 to T9d), "T10: spine strap ends held back from the partitions, and the first ECO stage
on a routed top", "T11: the ECO stage on the routed top, with late clock branches and a full reroute", "R1: release 1.0, one make signoff from a clean checkout" and "R2: release 1.0 rebuilt from a clean checkout on a replaced machine", "T12: the clock trunk routed alone on its own rule", "R3: release 1.1 candidate, the clock trunk on its own rule", "R4: release 1.1, one make signoff from a clean checkout" and "R5: release 1.2, the AXI4-Lite error responses as a functional ECO" (which covers E1), "T14: trial placement of both levels at 0.9375 ns" "P6: the partition at 0.9375 ns, a development build" "R6: first full build at 0.9375 ns, stopped after global route" "T15: the lane's grant as a late select, trial placement" "R7: release 1.3 candidate at 1.067 GHz" and "R8: AXI4-Lite reset and BATCH_GRANTS fixes laid out at 1.067 GHz". R8's setup is the top's and the flat run's at SS in sign-off (the partition's is +17.0 ps), its hold the top's at FF (the flat run's is +3.0 ps, the partition's +5.1 ps); its partition repeats R7's and misses its clock and slew limits, so neither level is signed off. R7's setup is the top's at SS in sign-off (the partition's is +17.0 ps), its hold the top's at FF (the partition's +5.1 ps), and neither level is signed off. R6's row gives the top at global route; its partition reached its final files at +17.0 ps of setup and +5.1 ps of hold on the flow's extraction. T14's row gives the top after placement repair (the partition reached +0.8 ps). P6's timing is the flow's final report on its extraction, with hold at FF, and its DRC figure the router's; it was not signed off. T12's figures are sign-off's run of the top by check (not recorded), its DRC figure the routing check's count. R3's setup is the top's and the flat run's, its hold the flat run's at FF (the top's is +3.0 ps), and its DRC figure the one M3 corner that both the routing and the DRC check found, so the top is not signed off. T13's timing is the flow's swap stage on its extraction, and its DRC figure sign-off's routing and DRC checks, the only ones run on it (record of R3). E1 is the functional ECO of release 1.2 on R4's build of release 1.1, its timing sign-off's slack check at SS and FF, its DRC figure the router's, and its overflow not read, since the incremental global routes report none of their own. R5 is release 1.2, release 1.1 built as the start and the ECO applied by one make signoff from a clean clone, both levels signed off: its setup is the top's and the flat run's, its hold the flat run's at FF (the top's is +2.9 ps, the partition's +1.0 ps), its overflow R4's, and its cell count the top's with taps. R4 is release 1.1, both levels built and signed off by one make signoff from a clean clone: its setup is the top's and the flat run's, its hold the flat run's at FF (the top's is +2.7 ps, the partition's +1.0 ps), and its cell count the top's with taps. R1 and R2 are each both levels built and signed off by one make signoff, and their rows give the worse of the two levels: setup the top's, hold the partition's at FF (the top's is +1.1 ps). T11's
timing and DRC figure are sign-off's full run of the top, with the partition's own sign-off run on the same GDS.
T10's timing is sign-off's slack check on the filled database without the ECO stage, its hold at FF
(met at SS and TT), and its DRC figure the router's; the ECO stage's own routing stopped at 271 markers. T9 is the first build with the new views, stopped in its tree repair; T9b's DRC figure is the
router's count when it was stopped, and T9c's and T9d's the count they kept from the sixth iteration on. T9d's timing is
the flow's extraction after routing, without the ECO stage, its hold the worse of SS and FF; sign-off ran on it by
check only. T7's timing is sign-off's, outputs' setup counted (the flow's own extraction read -112.4 ps of
setup), its hold the worse of SS and FF, and its DRC figure the router's and the deck's; its cell count includes the
taps (T6 so counted: 43,175). T5's timing is at global route, and its
DRC figure is the detailed router's count after its third iteration, where it was stopped. T6's timing is the flow's
on extracted parasitics, and its DRC figure the router's (sign-off has not run on it). The bench's figures (733 batch
cycles, 1,052 for identical candidates, 11-cycle latency at every bank) come from the RTL and are in the README.
