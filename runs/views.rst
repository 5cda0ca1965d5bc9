Hand-off timing views against the routed database
=================================================

The block is handed off with a Liberty timing model at each of SS, TT and
FF. Each model is written by ``write_timing_model`` from the routed database
and its SPEF, one corner a session. Here a few of their arcs are compared
with our own STA of the same database, cell libraries and SPEF at the same
corner.

The figures come from the sixteenth pass (commit c465505), that is
``build/dfa_engine/6_final.odb`` of 2026-12-23 09:19. This page is written
by ``make views-table``, which runs ``scripts/liberty_spot_check.tcl`` once
per corner and then once more for the table. The same command regenerates it
whenever the database changes.

Figures
-------

Our own STA is given under two conditions. *As modelled* is the functional
SDC without its input driving cells and without any timing derate, the
conditions that the model is written under. *As signed off* is the full
functional SDC with the grade's derates and the BUFx2 input drivers.

* The setup figure is the model's setup constraint from the port to the
  ``clk`` pin, that is the data path less the capture clock latency plus the
  register's setup time, the worse of rise and fall.
* Clock to output is taken from the ``clk`` pin at the SDC's load, the worse
  of rise and fall.
* A clock pin's capacitance is the load of its port net at the corner, pin
  and wire, in fF. All other figures are in ps.
* Own slack is the slack at the port as signed off, against the port budgets
  of the dfa_engine specification, section Clocks. The model's slack is what
  a chip-level STA with the model would find against the same budget, which
  is the own slack moved by the difference of the figures.

The fakeram Liberty files have one typical corner, which is read at every
corner. An SS or FF figure on a path through a macro therefore rests on the
typical SRAM view and is only an estimate. No path runs from an input port
to a macro or from a macro to an output port at any corner, so none of the
figures below rests on the SRAM views.

====== ======================================== ======== ========== ========== ======== ========
Corner Figure                                   Model    As         As         Slack,   Slack,
                                                         modelled   signed off model    own
====== ======================================== ======== ========== ========== ======== ========
SS     s_axis_tdata[0] setup to clk             -178.4   -178.4     -147.7     477.7    447.1
SS     m_axis_tvalid clock to output, 4 fF      553.5    559.6      622.9      539.6    470.2
SS     clk capacitance                          2.451    2.451      2.451
SS     cfg_clk capacitance                      2.682    2.682      2.682
SS     mem_clk capacitance                      2.443    2.443      2.443
TT     s_axis_tdata[0] setup to clk             -146.1   -146.1     -124.2     553.2    531.3
TT     m_axis_tvalid clock to output, 4 fF      406.3    410.3      455.6      579.0    529.8
TT     clk capacitance                          2.633    2.633      2.633
TT     cfg_clk capacitance                      2.711    2.711      2.711
TT     mem_clk capacitance                      2.625    2.625      2.625
FF     s_axis_tdata[0] setup to clk             -125.4   -125.4     -108.9     594.0    577.5
FF     m_axis_tvalid clock to output, 4 fF      323.6    326.3      361.5      600.2    562.3
FF     clk capacitance                          2.909    2.908      2.908
FF     cfg_clk capacitance                      2.759    2.759      2.759
FF     mem_clk capacitance                      2.900    2.900      2.900
====== ======================================== ======== ========== ========== ======== ========

As modelled, our own setup figures and clock pin capacitances equal the
model's to within 0.1 ps and 0.01 fF. Our own clock to output is 2.7 to 6.1
ps later than the model's. The model takes the load dependence of that arc
from its driver cell's table, so the block's own wire from the driver to the
pin drops out of the load.

As signed off, our own figures are 16.5 to 69.4 ps larger than the model's.
The difference is the grade's derates, which ``write_timing_model`` sets
aside, and to a lesser part the BUFx2 input drivers, which the views leave
out because the chip times its own drivers. The chip's timing must therefore
apply the grade's derates to the model's arcs, or the block will look up to
69.4 ps faster at its ports than it is signed off.
