Seventeenth pass: the sixteenth pass's design from an empty build folder on a new machine
=========================================================================================

This session began on a new machine with an empty build folder. Before the
RTL mends went in, ``make signoff SIGNOFF_FLAGS=--record`` ran at c36ed6f
(the sixteenth pass's RTL and flow) to see that the tools here repeat the
layout, and to give the rewritten clock-trunk check a real route to read.
It was stopped during the hold ECO, at 21:55, to keep its detailed route
away from the eighteenth pass's, since two routes at 26 GB each do not fit.

======================== ========== ====================================
Stage                    time       figures
======================== ========== ====================================
synthesis                101 s
global placement         550 s
clock stage              908 s      setup -9.8 ps on 24 endpoints at SS
                                    after the stage's own repair (the
                                    stage report's last lines)
global route             1,151 s    setup and hold met at SS and FF
detailed route           2,183 s    0 violations, 25.7 GB
ECO stage                488 s      441 slew, 35 setup and 64 hold
                                    endpoints repaired, 753 cells
ECO route                2,253 s    0 violations, 26.0 GB
hold ECO                 stopped
======================== ========== ====================================

The clock-trunk share on the detailed route, with the check as it stood
(gate output nets and everything below a clock gate left out) and with the
check that follows the definition (every clock net above the last buffer
level), both run as ``make check-own-trunk`` does:

========= =============== ==================== ======================
clock     earlier scope   full scope           gated trunk alone
========= =============== ==================== ======================
clk       94.96%, 328 nets 91.5%, 465 nets,    2,135.9 um, 87.3%
                          7,925.8 um
cfg_clk   93.3%, 13 nets  93.2%, 13 nets       no clock gates
mem_clk   94.2%, 16 nets  91.5%, 64 nets,      747.7 um, 90.1%
                          1,148.5 um
all       94.9%           91.5%
========= =============== ==================== ======================

The earlier scope's figures equal the sixteenth pass's detailed route
(95.0%, 93.3% and 94.2%), so this machine repeats the layout. The gated
subtrees have many pins per micron of trunk, and about 0.3 to 0.4 um of M2
to M4 lies at each pin's access, which pulls their share down.

Not run: the hold ECO's route, the last hold round, the final stage, the
views and sign-off.
