Integration notes
=================

Orpharion-SVU is delivered as one flat hard block with the top module ``svu_top``. The cluster places one copy in each matrix unit, next to the array row that it feeds. This page gives what the cluster and array owners need to place, connect, time and power the block. The ports, their protocols and the register map are in the Interface specification, and the structure and budgets in the Specification.

Outline and pins
----------------

The block is a rectangle 1.4 times as tall as it is wide, with the long edges facing west and east. The outline is sized for 44% utilization and is fixed at RTL freeze. Until then its size follows the placed design (253.10 x 354.24 um in run placement-rtl-17, an estimate that will change).

========  ==========================================================  ============================
edge      ports                                                        layers
========  ==========================================================  ============================
west      l2_in\_ at the north end, then disp\_, cfg_clken, axi\_,      l2_in\_ on M6, the rest on M4
          core_clk, core_rst_n, cfg_rst_n, ld\_, st\_, scan\_           and M6 in turn
east      l2_out\_ at the north end, then mac_op\_, chain\_, mac_res\_   l2_out\_ on M6, the rest on M4
                                                                       and M6 in turn
========  ==========================================================  ============================

The L2 bus enters and leaves beside the north bank block at the same heights on both edges, so that the cluster can run it straight through. Signal routing inside the block ends at M7. M8 and M9 carry only the power grid.

Power
-----

The supply pins are the block's M9 straps (VDD and VSS, 1.6 um wide at a 20 um pitch). The cluster's grid must connect to them along their length. The block's own static drop is budgeted at 2.5% of 0.7 V (17.5 mV) per rail, measured from its M9 pins, so the cluster's grid must hold its own drop to the block's pins within what remains of the cluster's total. Typical power is about 132 mW of macros plus about 60 mW of logic (an estimate; see Specification, section Power).

Clocks and resets
-----------------

core_clk is the only clock input, at 1.1 GHz (909 ps). cfg_clk is made inside the block by dividing core_clk by two, and the AXI4-Lite port runs on it. The outside AXI master runs on core_clk and must change its outputs only at edges that end a cycle in which cfg_clken is high. core_rst_n and cfg_rst_n may be asserted asynchronously and are synchronized inside. The L2 bus passes through both resets. Interface, section Resets, gives their timing in core_clk edges.

In shift mode core_clk runs at 10 ns, scan_en is held high, and every clock gate is open. The 16 chains run from scan_in[i] to scan_out[i].

Timing budgets
--------------

Port delays are counted against the mean clock arrival at the block's port registers. Every port is registered inside the block next to its pin.

=================================  ===========  ============  ==========
ports                              input (ps)   output (ps)   clock
=================================  ===========  ============  ==========
disp\_                             500          500           core_clk
ld\_                               450          450           core_clk
st\_                               450          450           core_clk
axi\_                              900          900           cfg_clk
cfg_clken                          --           450           core_clk
l2_in\_                            450          --            core_clk
l2_out\_                           --           410           core_clk
mac_op\_, chain\_                  --           320           core_clk
mac_res\_                          360          --            core_clk
=================================  ===========  ============  ==========

Inputs are driven by BUFx4_ASAP7_75t_R and every port sees a 10 fF load in the block's own analysis.

Views
-----

Each revision is handed over as GDS, LEF abstract, the final netlist, and Liberty and SPEF at the slow and the fast corner, with the functional SDC as written from the routed database. ``make handoff`` builds them in build/svu/handoff from the final database. Each corner's Liberty model is written in a session that loads only that corner's libraries, and without the input driver of the block's constraints, since the neighbouring cells give that delay themselves. The typical corner and the shift mode's SDC are not written yet. The views were built once, from the routed base revision of run signoff-2; they are not signed off, because the design is not.
