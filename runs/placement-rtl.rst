First placement of the RTL
==========================

Three runs took the RTL of rtl/files.f through synthesis, the floorplan, scan replacement, scan
stitching and placement, in the core of the plan's estimate (236.95 x 332.37 um). The RTL changed between
them, so each row describes the netlist that it placed. The third run also carries the constraint fix of
the early sign-off record and the dont-use list set before the floorplan's timing repair. Timing is at the slow corner with the wires estimated from the
placement, ideal clocks and no clock tree. Congestion is from a global route of the placed design.

Results
-------

================  ========  =========  ==========  =======  ========  ==========  ==========
run               cells     cell um2   util. %     SLVT %   WNS ps    TNS ns      overflow
================  ========  =========  ==========  =======  ========  ==========  ==========
placement-rtl-1   94,512    13,089     49.1        15.8     -298.1    -208.3      4,084
placement-rtl-2   93,556    13,145     49.2        17.5     -419.3    -126.1      3,294
placement-rtl-3   94,218    13,190     49.3        15.9     -255.4    -649.1      7,851
================  ========  =========  ==========  =======  ========  ==========  ==========

Synthesis of the second netlist gave 67,076 cells, 14,644 of them registers, and 35,165 um2 with the
macros. Every register became a scan flop, and the 16 chains hold 915 or 916 flops each. No chain
changes clock, because the cfg_clk registers fall inside single chains, so no lockup latch was needed.
Both reset synchronizers keep their first stage next to their second in the chains. The floorplan check
and the flow check pass, with no illegal macro, no unconnected supply and a legal placement. Hold at the
slow corner is +19.2 ps before any hold repair.

Worst paths
-----------

The worst paths of placement-rtl-3 are the same kinds as those of placement-rtl-2 (scan_en at -255.4 ps,
the AXI read data at -212.9 ps, and the load drain register into the bank macros at -201.4 ps). The worst
paths of placement-rtl-2 fall into three groups::

    -419.3  scan_en -> u_l2_stage2/bus_q[285] (scan enable)
    -249.8  scan_en -> u_store/port[242]
    -216.5  u_store/port[255] -> st_data[255]
    -206.4  st_ready -> u_csr/rdata_q[30]        (cfg_clk)
    -162.6  st_ready -> u_csr/count_q[220]
    -155.0  u_collector/ra_read[1] -> bank[1].u_bank/u_copy1/u_macro

- scan_en is free in the flow's constraints, with the functional 450 ps budget, so that the shift paths get
  hold repair. Its buffer tree ends in chains of small buffers on long wires (three of about 150 ps each
  on the worst path). Sign-off holds scan_en at 0 or 1 in each mode, so these paths are the flow's own.
  A placed buffer tree for scan_en, built before the clock tree, is the next step.
- The counter and status reads into the AXI read data register (u_csr/rdata_q) run through about twenty
  levels of OR logic from core_clk registers and inputs into cfg_clk. This is logic depth in the RTL, not
  placement, and needs a pipeline stage or a narrower select there.
- The store data register to st_data and the row address into bank 1 are long wires that the placement
  repair has not yet buffered for timing.

Congestion
----------

M6 carries most of the overflow (1,754 of 4,084 tracks in placement-rtl-1, 1,396 of 3,294 in
placement-rtl-2 and 2,727 of 7,851 in placement-rtl-3, where M7 follows with 1,725). The L2 bus pins are all on M6 beside the north bank block, and the M6 straps of the power
grid take about 14% of M6 there. Moving half of the L2 pins to M4, or widening the strap pitch over the
bank blocks, are the first things to try.

Utilization
-----------

Cells and macros fill 49.2% of the core, against the 44% that the plan sets for the RTL freeze. At that
figure the core must grow to about 87,900 um2 (250.6 x 350.9 um), which the floorplan script gives with
``--area-report`` once the placed cell area is known.

Not checked
-----------

No clock tree, routing, hold repair at the fast corner or IR-drop analysis was run. The SRAM timing rests
on the typical-only views with a 10% derate, so every figure that involves the macros is an estimate.
