Integration notes
=================

Orpharion-SVU is delivered as one flat hard block in ASAP7 with the top module ``svu_top``, timed at 1.1 GHz. The cluster places one copy in each matrix unit, next to the array row that it feeds. Two revisions share one outline, one pin list and one macro placement: the base revision `svu` and the final drop `svu_fp8`, which adds FP8 to BF16 widening. Everything below holds for both revisions unless section `Revisions`_ says otherwise. The ports and their protocols are given in the Interface specification, and the structure and budgets behind them in the Specification.

Unless a row names another source, the figures of both revisions come from run signoff-12 (runs/signoff-11.rst), one ``make signoff`` from a fresh clone of commit 63943f7. A setup or hold figure whose path starts or ends at an SRAM macro, and every power and IR figure, is an estimate, because the SRAM views are typical only and their powers are the ones assumed in the locked limits. Neither revision is signed off, because sign-off's timing audit cannot end on this design (section `Open items`_).

Outline and pins
----------------

The outline was frozen with the base revision's RTL and is the same in both revisions. The block is a rectangle 1.4 times as tall as it is wide, with the long edges facing west and east. The core is the die less one row (1.08 um) on every side.

======  ==================  ==========
        width x height      area
======  ==================  ==========
die     253.10 x 354.24 um  89,657 um2
core    250.94 x 352.08 um  88,351 um2
======  ==================  ==========

Every signal pin is on the west or the east edge, on M4 or M6. The L2 array load bus takes the north end of both edges on M6, beside the north bank block, at the same heights on both edges, which lets the cluster run the bus straight across. The other groups follow southwards in the order below, spread evenly along the rest of the edge and alternating between M4 and M6. Within a group the ports are sorted by name, with the bits of a bus in index order. Heights are counted from the die's south edge, as placed in signoff-8 (the same in both revisions).

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 14 12

   * - edge
     - groups, from north to south
     - layers
     - height (um)
     - pins
   * - west
     - l2_in\_
     - M6
     - 353.1 to 259.3
     - 577
   * - west
     - disp\_, cfg_clken, axi\_, core_clk, core_rst_n, cfg_rst_n, ld\_, st\_, scan\_
     - M4 and M6
     - 258.1 to 1.3
     - 747
   * - east
     - l2_out\_
     - M6
     - 353.1 to 259.3
     - 577
   * - east
     - mac_op\_, chain\_, mac_res\_
     - M4 and M6
     - 258.2 to 1.2
     - 1,313

The pins, their order along each edge and the outline are frozen. The final drop's sign-off configuration checks its pins, their order and its outline against the base revision's final layout, and both revisions present identical pins. Signal routing inside the block ends at M7. M8 and M9 carry only the power grid.

Clocks
------

core_clk is the only clock input, with a period of 909 ps. cfg_clk is made inside the block by dividing core_clk by two, and the AXI4-Lite slave runs on it. The divider's toggle register drives cfg_clken directly. cfg_clken is therefore high exactly in the core_clk cycles that end with a cfg_clk rising edge, from power-up on. It is never high in two consecutive cycles, and it skips one cycle during a cfg reset (section `Resets`_).

The AXI4-Lite master outside the block must run on core_clk with cfg_clken as its enable. It changes its AXI4-Lite outputs only at core_clk edges that end a cycle in which cfg_clken is high, and it samples the slave's outputs only at those edges. Every AXI4-Lite path is timed at the cfg_clk period of 1,818 ps and nowhere else, so a master that changes its outputs at other edges will fail timing that no analysis reports.

Port budgets are counted from the mean clock arrival at the block's port registers (section `Port timing`_). The cluster's registers at the far end of each port are expected to be clocked at that arrival. On signoff-6's layout ``make clock-report`` gave a core_clk insertion delay of 331.7 to 472.2 ps at SS, the latest at the SRAM clock pins of bank 1. The mean arrival at the port registers was not reported as a figure of its own.

In shift mode core_clk runs at 10 ns, scan_en is held high and every clock gate is open, so cfg_clk runs at the core_clk rate. The 16 chains run from scan_in[i] to scan_out[i], with 963 or 964 flops each in the base revision's signoff-8 layout and 1,036 or 1,037 in the drop's. In functional mode scan_en must be held low.

Resets
------

core_rst_n and cfg_rst_n are low active. Each may be asserted asynchronously and passes a two-stage synchronizer on core_clk inside the block. Its release therefore need not be timed against core_clk. Both must be low at power-up, and each is held low for at least three core_clk periods with core_clk running. A pin that changes close to a core_clk edge can be taken one edge later. Edges are named as in Interface, section Resets (F\ *n* after the pin falls, R\ *n* after it rises, C1 the first cfg_clk edge from F4 on, C2 the next). The L2 bus has no reset and passes through either reset unchanged, two cycles from l2_in\_ to l2_out\_.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ports
     - core reset alone
     - cfg reset alone
   * - disp_ready, ld_ready
     - low from F3, so nothing is taken from F4 on, and high again at R4, so R5 can take a transfer
     - unaffected, except that CTRL returns to its reset value at C3 and enables all four contexts
   * - st_valid, mac_op_valid, chain_valid
     - low from F5 until the core logic runs again, and beats launched before F5 are valid
     - unaffected
   * - mac_res\_
     - results that arrive during the reset are dropped, and results of ops issued before it that arrive after it are dropped and counted in MAC_DROPPED
     - unaffected
   * - axi_awready, axi_wready, axi_arready
     - an access to a core-domain register waits until the core reset has ended
     - cleared at C1 and low up to R9
   * - axi_bvalid, axi_rvalid
     - unaffected
     - cleared at C2 and low up to R11, and a response still waiting at C2 is lost
   * - cfg_clken
     - unaffected
     - low in the cycle ending at R4, high in the cycles ending at R5, R7 and every second edge after

A core reset loses every op that the block has accepted and not finished, with every issued load and the beats it has taken. A load beat carries only its context and data, so the block cannot tell a beat of a load issued before the reset from one issued after it. The cluster's load unit must therefore discard every load beat that it holds for the block whenever core_rst_n is asserted, and from R5 on it must offer beats only for loads accepted from R5 on, because loads accepted up to F3 are lost (Interface, sections Load port and Resets).

Port timing
-----------

Every port is registered inside the block next to its pin. The delays below are those outside the block, counted from the mean clock arrival at the block's port registers. An input delay is the time after that arrival by which the cluster must present the input at the pin, and an output delay is the time that the cluster needs beyond the pin. Every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ports
     - input (ps)
     - output (ps)
     - clock
   * - disp\_
     - 500
     - 500
     - core_clk
   * - ld\_, st\_
     - 450
     - 450
     - core_clk
   * - axi\_
     - 900
     - 900
     - cfg_clk
   * - cfg_clken
     - --
     - 450
     - core_clk
   * - l2_in\_
     - 450
     - --
     - core_clk
   * - l2_out\_
     - --
     - 410
     - core_clk
   * - mac_op\_, chain\_
     - --
     - 320
     - core_clk
   * - mac_res\_
     - 360
     - --
     - core_clk
   * - scan_in, scan_out in functional mode
     - 450
     - 450
     - core_clk
   * - scan_in, scan_out in shift mode
     - 3,000
     - 3,000
     - core_clk at 10 ns

In shift mode every other port keeps its functional budget. core_rst_n and cfg_rst_n are asynchronous and have no budget, and scan_en is constant in each mode. The setup uncertainty is 30 ps and the hold uncertainty 8 ps in every mode. In the block's own analysis every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF.

Flat timing at the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off requires hold of at least 0 ps. The block aims at +5 ps of hold at FF in both modes, because it is timed at the cluster through its Liberty view while its registers are timed flat, and flat timing across the edge of such a block has read hold inside it 4 to 6 ps worse than the block alone (Specification, section Timing margins). A flat run at the cluster can therefore read hold inside the block up to 5 ps worse than the block's sign-off. Hold at FF is met by 7.0 ps in the base and 9.8 ps in the drop, in both modes, on paths between registers.

Power
-----

The supply pins are the block's M9 straps, which run north to south over the full core height (1.07 to 353.17 um). Each rail has 25 straps, 1.6 um wide at a pitch of 10 um, with the VDD and VSS straps of a pair 1.0 um apart. In both revisions the VDD straps are centred at x = 7.68 + 10n um and the VSS straps at x = 5.08 + 10n um, for n = 0 to 24. The cluster's grid feeds the block at these straps and must feed every strap.

The block's own static drop, from its M9 pins to any cell or macro, is held to 2.5% of 0.7 V (17.5 mV) on each rail, with each rail fed over the whole of its M9 pins. The IR drop in the cluster's grid up to and along those pins is the cluster's share. The drops of successive levels add, so the cluster's own limit must leave room for the block's. Run signoff-12 measured 14.0 mV (2.00%) on VDD and 13.3 mV (1.91%) on VSS for the base revision, and 14.0 mV (2.00%) and 13.5 mV (1.93%) for the drop. On the sustained workload the base used 236.3 mW at TT and the drop 238.4 mW. These figures rest on the SRAM powers assumed in the locked limits (8 mW for each fakeram7_64x256 and 2 mW for each fakeram7_256x32), so they are estimates.

Views
-----

``make handoff`` writes the views from the final database of a build folder into its handoff folder (build/svu/handoff by default).

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - view
     - file
     - corner
     - notes
   * - GDS
     - svu_top.gds
     - --
     - the final GDS of the layout
   * - LEF abstract
     - svu_top.lef
     - --
     - pins on M4 and M6, supply pins on M9, with M1 to M9 obstructed over the whole outline
   * - netlist
     - svu_top.v
     - --
     - the final netlist, after the repair of the routed database
   * - Liberty
     - svu_top_slow.lib
     - SS, 0.63 V, 100 C
     - timing model of the block
   * - Liberty
     - svu_top_fast.lib
     - FF, 0.77 V, 0 C
     - timing model of the block
   * - SPEF
     - svu_top_slow.spef, svu_top_fast.spef
     - SS, FF
     - extracted from the final database in each corner's session
   * - SDC
     - svu_top_func.sdc
     - --
     - the functional mode's constraints, with propagated clocks
   * - clock arrival
     - svu_top_slow.arrival, svu_top_fast.arrival
     - SS, FF
     - the mean clock arrival of core_clk and cfg_clk at the block's registers, in ps from the clock pin

Each Liberty view is written in a session of its own that loads only its corner's libraries. With several corners loaded, the fast view takes the slow corner's clock-to-output delays, which hides hold violations at the top level. The block's functional SDC is read without its set_driving_cell, because the model would otherwise count the driver's delay into every arc from an input, where the cluster's own driving cells give that delay. The SDC view is written in the same session and carries no driving cell either. No view is written for the typical corner or for shift mode.

The port budgets count from the block's mean clock arrival at its registers, which a Liberty view does not hold, so it is written beside each view. The cluster's tree must clock the block's clock pin that much earlier than its own registers, and the views must be timed with propagated clocks. With ideal clocks the timer leaves the view's clock tree delay out of its output arcs, and the outputs then read several hundred picoseconds too well. ``make compare-port-timing`` times every port through the views in this way, with the outside registers clocked at the mean arrival and sign-off's 5% derates on the view's arcs, and compares each with sign-off's flat slack at the port (runs/port-timing-views.rst). On the views of signoff-12 the disp\_ and ld\_ inputs read up to 61 ps worse than sign-off for setup in the base and up to 68 ps worse in the drop (disp_ctx[1] in both), the other inputs up to 66 ps better, and the outputs about 25 ps worse; for hold the outputs read about 14 ps worse and the inputs up to 12.5 ps better. The cluster should therefore keep 70 ps of setup and 15 ps of hold margin on the block's port paths when it closes them on the views, or time them flat. The axi\_ ports, whose view arcs are related to the core_clk pin, differ by up to 341 ps and must be timed flat. The mean clock arrival is 338.1 ps at SS and 208.4 ps at FF in the base and 339.3 ps and 206.6 ps in the drop.

The views of both revisions were built from signoff-12's layouts by ``make signoff`` (``make handoff``), with the Liberty views and SPEF taken from sign-off's extraction of each layout. Neither revision is signed off, and neither are its views.

Revisions
---------

Both revisions have the same pins and pin order, outline, macro places and power grid, the same port budgets and the same op word.

The base's hand-off is its layout of the current RTL (signoff-12), whose issue lets two multiply-add, chain, load or store ops of one context alternate their beats, so an op of this kind behind one of its own context reaches the array pins 7 edges after its accept. Release 1.0 (commit 56e6754, run signoff-9) kept such ops in op order (8 edges) and is replaced.

The revisions differ as follows (the cycles are counted from the cycle u in which a beat issues, see Specification, section Final drop, and Interface, section FP8 widening).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - `svu`
     - `svu_fp8`
   * - conversion stage CV between EX1 and the mac_op\_ and chain\_ port registers
     - none
     - one stage, taken by every multiply-add and chain beat
   * - multiply-add operands or chain beat at the pins
     - u+4
     - u+5
   * - multiply-add result at the mac_res\_ pins
     - u+8
     - u+9
   * - result offered for writing to its bank
     - u+10
     - u+11
   * - op accepted to first beat launched, queue empty
     - 5 edges
     - 6 edges
   * - MAC_LATENCY, from operands to result at the pins
     - 4 cycles
     - 4 cycles
   * - mac_op_a, mac_op_b, chain_data
     - beats as read
     - widened to BF16 when cvt_fmt is 1 or 2, else as read
   * - sources of a CHAIN op
     - vs1
     - vs1, and vs3 when cvt_fmt is 1 or 2 and cvt_scale is 2
   * - beats counted in CVT_BEATS
     - cvt_fmt 1, 2 or 3
     - cvt_fmt 3, and cvt_fmt 1 or 2 with cvt_scale 3
   * - op of the array ports behind one op mid-issue of its context, worst
     - 7 edges
     - 8 edges
   * - synthesized cells (registers)
     - 75,991 (15,412)
     - 81,619 (16,585)
   * - placed and routed cells
     - 95,606 and 103,504
     - 102,653 and 111,213
   * - utilization of the outline, placed and routed
     - 45.0% and 46.0%
     - 46.1% and 47.2%
   * - scan chains
     - 16 of 963 and 964 flops
     - 16 of 1,036 and 1,037 flops
   * - layout, sign-off and views
     - signoff-12: SIGNOFF OPEN, 'tool:' rows only; views from its layout
     - signoff-12: SIGNOFF OPEN, 'tool:' rows only; views from its layout
   * - global routing
     - one gcell edge one track over its reserve
     - two gcell edges one track over their reserve

Throughput is one beat per cycle in both revisions. The multiply-add row and the chain see the same protocol in both, and only the contents of the widened operands and the cycle in which beats leave the block change.

Open items
----------

Neither revision is signed off. The following are open:

* The timing audit behind sign-off's clocks, sdc, constrained and exceptions checks cannot end on this design. It traces each of the 3,214 signal ports on its own and reached 922 of them in the func mode within its 60-minute time-out, so it needs about 200 minutes a mode. The four checks stand as 'tool:' rows for both revisions. The early sign-off on the final layout (``make early-final``) stands in for sdc, constrained and exceptions, and the project's clock check (``make check-clocks``) for the clock arrival at the port registers and the clock-pin slew.
* Global routing leaves one gcell edge one track over its reserve in the base, in a bank channel, and two in the drop, in the middle band. Detailed routing clears both layouts.
* The base's routed layout fills 46.002% of the core, 0.002 points beyond the project's final floorplan check (44% with a band of 2 points). The placed design, which the 44% target counts, fills 45.0%.
* Port paths through the Liberty views differ from sign-off by up to 68 ps for setup and 14 ps for hold (section `Views`_), so the cluster keeps 70 ps and 15 ps of margin on the block's port paths or times them flat. The axi\_ ports, which differ by up to 341 ps, must be timed flat.
* Three mutants survive the drop's testbench (the scoreboard's bypass select, the permute's compact, and issue's slot check), above the limits of 85% and 70%, and are proved to change nothing at the pins on the drop's RTL under admission's guarantee, which the RTL asserts but no proof covers. The sign-off command still counts them as survivors. The base's testbench also leaves the collector's bank read enable.
* The drop's scale, saturation and flush rules await the customer's approval.

